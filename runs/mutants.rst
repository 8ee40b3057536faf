Mutant survivors
================

The last full sign-off runs left four survivors at the top and one in the
tile. Since the register file's fix in 8908e1b, the draw gives the same
``advance`` mutant the number 99 instead of 98. The other
draws and all verdicts are unchanged. Each was read against the RTL and against what the ports can show.
None can be reached by a bench that drives only the ports, and four have no
effect on any output at all. The reasons follow. The design was not
changed.

=====  ========  ===========================================================  =================================
Draw   Level     Change                                                       Verdict
=====  ========  ===========================================================  =================================
13     top       ``u_tile2.u_pass2.u_operand.zero_s6`` stuck at 0             equivalent
23     top       ``store_data[50]`` stuck at 0 at ``wd_in`` of ``u_coef``     equivalent
30     top       ``!store_write`` stuck at 1 in ``u_coef_loader.holding``     equivalent
98/99  top       ``advance`` stuck at 1 in ``advance && stage_beta``          equivalent for everything the
                                                                              interface defines
2      tile      ``advance & valid[7]`` stuck at 1 in the part-result gate    equivalent under the top
=====  ========  ===========================================================  =================================

Reasons
-------

**13.** ``zero_s6`` is 1 only when the operand register ``mantissa_s6``
loads zero in the same edge: in layer normalization a zero magnitude
normalizes to zero, and in softmax a zero ``power_s5`` gives
``{power_s5, 8'b0}``. The scale stage carries both through the same
registers (``mantissa_s7`` and ``zero_s7``, then ``product_s8`` and
``zero_s8``), and its output is ``zero_s8 | product_zero``. A zero
mantissa makes a zero product, so ``product_zero`` is 1 whenever
``zero_s8`` is, and the OR never depends on ``zero_s8``. The flag feeds
nothing else.

**23.** Only bits 15:0 of the coefficient store's read data are connected
(the seed hold in ``sfu_coef_port``). The exp2 segments reach the tiles
from the loader's own ``store_data`` register, not from the store. Bit 50
is written into the macro and never read.

**30.** With ``holding`` equal to ``hold_rows``, ``store_write`` and
``coef_valid`` stay high for one more cycle and write the same word to the
same index of the store and of the tiles' copies. ``store_index`` and
``store_data`` load only at a capture, which needs ``hold_rows`` and the
acknowledge low, so they do not change. ``req_sync`` is still high in that
cycle, because the register file lowers the request only after the
acknowledge has crossed two ``clk_cfg`` flops. ``pipeline_empty`` is still
1, because no row could start while ``hold_rows`` was high. No seed read
can meet the second write, since the pipeline was empty a cycle earlier,
and a row that starts in that cycle reaches its first exp2 evaluation
several cycles later. ``hold_rows`` and ``coef_load_ack`` take the same
values as without the change. A reset in either cycle leaves the same word
in the store.

**98, now 99.** ``direct_beta`` then also writes the beta store in cycles with
``advance`` low. The stage registers load only on a pop, which needs
``advance``, so the extra writes put the staged word at its own address,
the same write that the next advancing edge makes. No store read is
issued while ``advance`` is low, and a direct row starts only when the
replay and the row register are idle, so no earlier row still reads the
words it replaces. The gamma store is not enabled in those cycles. A
difference remains only when ``rst_n`` falls during such a stall: the
beta store then holds one more word of the lost row. A later beta row
shorter than 256 words leaves that word visible to layer-norm rows. The
interface leaves the store words of a row lost to ``rst_n`` open ("Rows in
flight are lost"), and how many words of a lost row reached the store
depends on the feeder's stages, which the ports do not show. A port test
would have to assume that count, so none was written.

**2 (tile).** Without ``advance & valid[7]`` the part-result registers
load in every cycle in which ``last_s7`` is 1. Their inputs
(``maximum_s7``, ``sum``, ``square_sum``, ``have_s7``, ``nan_s7``,
``mode_s7``) change only at advancing edges. The reduction captures
``part_*`` only at the first advancing edge after the real load
(``advance & part_valid``), and every reduction register that takes a
``part_*`` value does so only then. The extra loads between the two edges
therefore write the inputs as they stand after the real load. These differ
from the loaded values only if that edge moves a word with its own last
flag into stage 7, right behind the last word. That needs two data-row
ends in consecutive words, and the feeder keeps data-row ends at least 16
advancing cycles apart (the ``interval`` counter). After the capture the
part registers are not read until the next row's real load overwrites
them. The tile alone, with free inputs, would show the change, which is
why the proof does not replace it. The tile is built only to stand under
the top, whose ports cannot produce that input.

Runs
----

================  ====================  ====================
Level, draw       Before                After
================  ====================  ====================
top, all          27 of 30 (90%)        27 of 30 (90%)
top, control      19 of 20 (95%)        19 of 20 (95%)
tile, all         29 of 30 (96.7%)      29 of 30 (96.7%)
tile, control     20 of 20              20 of 20
================  ====================  ====================

Before: the top's run at 0c7bab3 and the tile's at 16f9b63. After: 17349a7
with the bench of this change::

  signoff run signoff/sfu_tile.toml --only lock,design,bench,mutants --out build/signoff/NAME -j 4
  signoff run signoff/cashel_sfu.toml --only lock,design,bench,mutants --out build/signoff/NAME -j 4

The top's run took a copy of the configuration whose design file left out
the bench run ``reset_transfers``, and took 429 s. That run fails
on two listed misses (run record "Resets across the clock-domain transfers"), and the mutants check
stops with an error while any run fails with no mutant on, so the top's
score cannot be taken with it until those misses are closed. The same
survivors came back at both levels, as the draw predicts.

On 8908e1b, with the bench of that commit, sign-off's mutants check at the
top (``signoff run signoff/cashel_sfu.toml --only
lock,design,crossings,bench,coverage,mutants,gatesim,power,ir``, 415 s)
killed 27 of 30 and 19 of 20 again. Its survivors were 13, 23, 30 and 99,
the changes listed above.
