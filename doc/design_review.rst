Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row below is a case that broke the first plan, the fix that the
plan and the specification now carry, and the bench run or flow report
that covers it. Bench runs are named by their ``+test=`` plusarg. The
second part lists the cases of a later review of the plan, with the result
of the test that was added for each on the design as it stands.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A mode, length or epsilon write lands between pass 1 and pass 2 of
       row n while row n+1 is in pass 1. No live setting is right for both
       rows.
     - high
     - The feeder latches the settings into a descriptor at each row's
       first word, and the descriptor travels with the row.
     - ``settings``
   * - DR-2
     - A coefficient reload under back-to-back rows changes the tile copy
       while a row's pass 2 still needs the values of its pass 1.
     - high
     - A coefficient load drains the block first, then writes the store and
       every tile copy.
     - ``coef_reload``
   * - DR-3
     - One row register serves pass 2, which is never idle between
       back-to-back rows, so the last words of row n meet the scale of row
       n+1.
     - high
     - Each field of the row register is loaded when the new row's first
       element reaches the tile stage that captures it.
     - ``workload``
   * - DR-4
     - Layer-norm sums shifted by the softmax maximum lose all bits for
       large inputs, and an x squared sum shifted by the plain rise is
       wrong.
     - high
     - Layer norm tracks the largest exponent of x, shifts the x sum by the
       rise and the x squared sum by twice the rise, and the reduction
       aligns the same way.
     - ``special``
   * - DR-5
     - Back-to-back rows of 64 elements wait for a row buffer, and a short
       row behind a long one cannot leave within 64 cycles while output
       stays in order.
     - high
     - Latency counts from the later of the row's last element in and the
       previous row's last element out. The specification states the
       element rate of short rows.
     - ``short_rows``
   * - DR-6
     - With advance registered from the credit count and words sent while
       the count is above zero, a word is lost or sent twice.
     - high
     - A word leaves only in a cycle with advance high, and advance is
       registered from the next cycle's count.
     - ``credits``
   * - DR-7
     - rst_n alone in mid-traffic clears the block's credits while the
       neighbours keep theirs, and a row is framed from its middle.
     - high
     - rst_n is the reset of both stream links, rows are framed by
       ``in_last``, and settings are copied before input credits return.
     - ``reset_compute``, ``reset_both``
   * - DR-8
     - The kit's model of ``fakeram_256x128`` ORs each write into the old
       word and drives X while disabled.
     - high
     - The project has its own models of both macros, and read data is
       captured in the cycle after the read.
     - every bench run, ``credits`` for freezes during replay
   * - DR-9
     - Softmax rows after reset read gamma and beta stores that nothing has
       written, or gamma of an earlier layer-norm row.
     - medium
     - Softmax rows use gamma 1 and beta 0.
     - ``gamma_beta``
   * - DR-10
     - A gamma or beta write-back collides on the single-port store with the
       next row's read.
     - medium
     - A gamma or beta row is written into its store straight from the
       feeder when no earlier row still reads the store, and otherwise from
       its row buffer in its replay slot, after the last earlier read. It
       no longer passes through the tiles and the collector.
     - ``gamma_beta``
   * - DR-11
     - The first die estimate leaves too little room for the macro columns
       and puts the top near 44% utilization.
     - high
     - The die follows from both utilizations and the measured cell areas,
       the end regions from the macro columns, and tiles stand about 2 um
       apart.
     - top floorplan script and utilization report
   * - DR-12
     - A clock trunk along the spine reaches the eastmost tiles about 100 ps
       after the westmost.
     - medium
     - The clock runs to the middle of the spine first, then an
       equal-length tree feeds the eight tile clock pins.
     - flat timing of both levels: 59.7 ps of clock spread at SS over every register of both levels
   * - DR-13
     - Eight top chains of 450 flops hold fewer flops than the top has.
     - low
     - The counts follow the first synthesis: 16 chains of about 190 flops in each tile, and 14 in the top (13 for its 5,000 or so ``clk`` flops, one for ``clk_cfg``).
     - scan chain report
   * - DR-14
     - Lane data for all eight tiles in a 12 um spine can exceed its
       horizontal tracks.
     - medium
     - Pass 1 and pass 2 lanes enter the spine from the west, gamma, beta
       and results use its east half, and the trial placement checks the
       track budget.
     - global route congestion report of the trial top
   * - DR-15
     - Found at the first global route of the top on the routed tile's
       abstract, which blocks M1 to M6 over the tiles: the spine mouths
       carry 577 and 537 nets against about 555 horizontal tracks, and
       24% of the die is over capacity.
     - high
     - Tile signals route on M2 to M5. The tile keeps its M6 supply straps,
       and the top routes east-west nets on M6 between them over the
       tiles. M7 still crosses the tiles north to south only.
     - global route report of the top on the new abstract

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 14 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R2-1
     - Layer norm with 2,047 elements of 128 and one of 129: forming the
       variance from FP32 mean and mean square cancels to zero, and a model
       written the same way agrees.
     - high
     - The variance is formed as N times the x squared sum less the square
       of the x sum, exactly in fixed point from the aligned sums, and only
       the difference is converted.
     - ``special``
     - Fixed in the plan before the RTL; the 129 comes out as 44.75 (float64 44.79) and ``special`` passes.

   * - R2-2
     - The downstream neighbour returns its first output credits while the
       block's counter is still held in reset, so they are lost.
     - high
     - The specification gives the earliest cycle of the first
       ``out_credit`` pulse after ``rst_n`` rises.
     - ``reset_compute`` (first credit at exactly that cycle)
     - Fixed by the specification; ``reset_compute`` returns the first credit at exactly that edge, and one at the second edge is lost as specified.

   * - R2-3
     - A settings write changes rows that were accepted before it and still
       wait in the input FIFO.
     - high
     - Two settings banks, a bank bit stored with each FIFO word, and a
       further write waits until the older bank is unused.
     - ``settings``
     - Fixed in the plan before the RTL; ``settings`` writes while rows of the old bank wait in the FIFO, and passes.

   * - R2-4
     - A data row right behind gamma and beta rows waits for the whole
       write-back and misses the 64-cycle bound.
     - high
     - Gamma and beta rows are written into their stores during their own
       replay slot, or straight from the feeder when no earlier row still
       reads the store, and never cross the tiles. The stores are read only
       when the tile stage needs them.
     - ``gamma_beta`` (latency printed), ``port_faults``
     - Met from release 1.6 (DR-40, DR-41). A data row behind gamma and beta rows leaves within 53 cycles of its last word, counted as the requirements count it. Releases 1.1 to 1.5 miss it: their bench counted such a row from the end of the store writes, and counted as the requirements do a short row there leaves 257 to 310 cycles after its last word.

   * - R2-5
     - After a gamma row alone, layer norm adds whatever the beta store
       powered up with.
     - medium
     - Gamma and beta have separate valid flags, cleared by ``rst_n``.
     - ``gamma_beta``
     - Fixed in the plan before the RTL; ``gamma_beta`` stores gamma alone and passes.

Review at the RTL freeze
------------------------

The sizes, die-area goals and IR-drop split fixed at the RTL freeze were
reviewed against the measured figures.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 14 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-16
     - A tile one site wider (48.762 um, 3,765 um2) meets its 3,770 um2
       goal, but eight of them push the top's die to 51,508 um2, over a
       51,500 um2 goal.
     - high
     - The top's goal is 51,600 um2, which holds eight tiles at their goal
       with the row and site rounding.
     - sign-off goals at both levels
     - The tile is 3,761 um2 and the top 51,488 um2 (outline record).
   * - DR-17
     - In a 272 um core the SRAM columns, the tile stack and the pin
       channels leave about 7 um for the west logic area, which needed
       20 um at the freeze.
     - medium
     - The logic area takes the width that 54% leaves, and the top's logic
       also uses the gap between ``u_rowbuf2`` and ``u_coef`` and the row
       strips. A taller tile was tried and lost the strips.
     - outline trials and global routes, in the outline record
     - Three outlines laid out; the frozen tile with a 7.6 um logic area
       ends at +15.4 ps setup in its trial, the taller tiles at +2.6 and
       -5.1 ps.
   * - DR-18
     - ``power.macro_mw`` adds to the SRAM's Liberty power, so 4 mW added
       counts the SRAMs twice, and at the statement's figure VSS still
       reaches 2.3 to 2.7%.
     - high
     - Each 256x128 SRAM gets only its 1.6 mW shortfall. The grid is fed at
       the bumps, VSS takes the west bump column, and M8 and M9 straps are
       2 um wide.
     - top sign-off ``power`` and ``ir``, before and after
     - On the frozen grid fed at the bumps VSS reached 4.31%; on the new
       grid 0.65% (outline record).
   * - R3-1
     - Found by the new ``reset_transfers`` run: ``rst_n`` arriving with a
       coefficient word's store write leaves the word written but the
       access refused with ``cfg_error``.
     - high
     - The loader's acknowledge survives ``rst_n``, and the register file
       waits one ``clk_cfg`` cycle more for it before refusing.
     - ``reset_transfers``
     - Fixed in the RTL; 55 loads acknowledged and 19 refused with the old
       word under ``rst_n``, none in between.
   * - R4-1
     - Found by the new ``reset_random`` run: a ``COEF_DATA_HI`` write
       refused because the compute domain is in reset still changes what
       ``COEF_DATA_HI`` reads back, and so does one that ``rst_n`` refuses
       while it is under way.
     - medium
     - The word being sent has a register of its own, and ``COEF_DATA_HI``
       takes it only at the acknowledge.
     - ``reset_random``, ``reset_transfers`` read-back
     - Fixed in the RTL; every seed of ``reset_random`` and all 222
       read-backs of ``reset_transfers`` pass.
   * - R4-2
     - The top's repair times the tiles by their views, so it sees about
       425 ps of slack on the row broadcast and sizes the chain to the far
       tiles down, past the tile's 600 ps input delay.
     - high
     - The top's layout stages read tile views that carry the input
       budgets, and the row registers are held at the middle of the tile
       row pins.
     - ``make flat-timing``, ``make top-row-trace``
     - The far tiles' row pins are reached at 415.1 ps, against 616.6 ps
       before (row budget record).
   * - R5-1
     - The top's global routes price its clock trees 48 to 84 ps late
       against extraction and the tile pins 23 ps late, so the repair there
       pads every path out of a tile (1,706 cells in release 1.0.1) and
       sizes up cells for setup misses that extraction does not show.
     - high
     - The global route estimates of the top read the extraction rules.
     - ``make hold-trace``, the clock arrivals by stage
     - The clock estimate lies within -5 to +13 ps of extraction; the top
       keeps 1,197 hold cells against 4,681 (hold cell record).
   * - R5-2
     - Flat timing counts the top's port budgets from a tile register, and
       sign-off takes its reference register at each corner alone and
       drives the inputs with its own model. An output that met hold by
       19.2 ps at the top alone (``out_data[59]``) missed by 2.1 ps flat,
       and an input repaired to 4 ps (``in_data[40]``) missed by 0.3 ps at
       sign-off.
     - medium
     - The repair on the extracted routes holds the top's compute outputs
       25 ps and its inputs 8 ps inside their hold budgets.
     - ``make flat-timing``, top sign-off ``slack``
     - Flat hold at FF is +4.1 ps, and sign-off's +4.1 ps at the top.
   * - R5-3
     - Sign-off extracts the routes again and reads hold up to 5.2 ps worse
       than the flow on the SRAMs' inputs, so a top repaired to 4 ps met
       hold there by 0.9 ps.
     - medium
     - The top's repair on the extracted routes keeps 7 ps.
     - top sign-off ``slack``
     - Sign-off hold at the top is +4.1 ps.

Review of ECO 1
---------------

The plan of ECO 1, which adds RMS normalization to the routed top of
release 1.1, was reviewed in the same way, with cases worked through
ordinary operation, mode changes, resets and the ECO's own budgets. Each
row names the run that covers the case at the ECO's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - The moments unit's mode register loads at step 0, but step 0
       already multiplies S1 from the reduction. A layer-normalization row
       followed by an RMS row of eight 1.0 (``LENGTH`` 8) forms D = 0 with
       the stale bit, so v is epsilon and every output is 316 instead of
       1.0. An RMS row followed by a layer-normalization row of 1, 1, 1, 1,
       3, 3, 3, 3 gives a variance of 5 instead of 1, which breaks release
       1.1's results. The first row after a reset sees an unknown bit.
     - high
     - S1 is cleared with the reduction's registered RMS bit, ahead of the
       step-0 multiplier operands and the S1 capture: the root register of
       the reduction's tree takes zero at the tree's last step, and the
       paths into it are timed again with the gate in them.
     - The copy's bench runs ``settings+mode_switch`` (layer-normalization
       and RMS rows alternating back to back in both orders, bit-exact) and
       ``registers+mode_resets`` (an RMS row as the first row after each
       reset alone and after both)
   * - DR-20
     - With ``MODE`` = 2 (softmax with bit 1 set), a gate keyed on the RMS
       bit alone clears the exponential sum, which travels on the S1 path.
       A row of eight 0.0 then gives about 2.0 per element instead of
       0.125.
     - high
     - The RMS bit is sent as ``MODE[1]`` AND ``MODE[0]``, so ``MODE`` = 2
       is softmax.
     - The copy's bench run ``settings+mode_switch``: softmax rows with
       ``MODE`` = 2 and 0xFFFFFFFE against ``MODE`` = 0, bit-identical
   * - DR-21
     - The register cases expect a ``MODE`` write of 0xFFFFFFFF to read
       back 1, and both benches read ``tests/cases/``. Generated again in
       place, the cases break release 1.1's bench. Left as they are, they
       fail release 1.2's bench and hold no RMS case.
     - medium
     - The ECO's copy of the sources generates its own cases with its
       patched model, and its bench reads them. ``tests/cases/`` stays as
       in release 1.1.
     - Both benches in CI and in ``make signoff``, release 1.1's on
       ``tests/cases/`` (``cashel_sfu`` ``bench``) and the copy's on its own
       generated cases (``cashel_sfu_eco1`` ``bench``), and CI's check that
       the copy's cases are what its model writes
   * - DR-22
     - The list of kept items left out the clock tree, so nothing checked
       that the tree gains only the new flops. The script's rule of sizing
       every net it touched would resize clock cells such as the gate of a
       settings bank (90 flops), and move the clock at existing flops
       against about 4 ps of hold at FF.
     - low
     - The frozen targets keep the clock tree with only the six new
       registers excepted, by name and with the reason, and the script
       sizes no clock net.
     - The frozen check of ``cashel_sfu_eco1`` and hold at FF, at its
       sign-off

Review of the 900 MHz grade
---------------------------

The plan of the 900 MHz grade was reviewed in the same way, with release
1.2's constraints, sign-off configurations and worst setup reports for
facts. The cases were worked at 1.111 ns against the budgets, the held
outline and the mode changes. The cross-level budgets, the reset and
crossing bounds, scan shift, hold, latency and IR drop held at the
shorter period, and the rows below are the cases that did not.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - The released tile floorplan derives the core from the cell area at
       60% and rounds it to whole rows and sites. Only 2,093.90 to
       2,095.85 um2 of cells give release 1.2's 278 rows of 862 sites,
       about 11 cells of room. A netlist synthesized at 1.111 ns moves
       further and gets 279 rows, each tile row of the top grows by a row,
       and the die and bump points move, so neither grade level keeps the
       released outline and pins.
     - high
     - The grade's tile floorplan holds release 1.2's core and stops if the
       cells after the scan swap fill more than 65% of it. The grade's
       starting utilization is given beside the 60% and 54% targets with
       the reason.
     - The grade's tile floorplan, which holds 278 rows of 862 sites and
       stops above 65% (60.3% after the scan swap). ``frozen`` with the
       outline, pins, pin order and ports at both grade levels
   * - DR-24
     - The top's layout times the tiles with budget views that a script
       derives from the tile's constraints by matching literal numbers.
       With the period in a variable, the script picks up the shift
       clock's 10,000 ps, every tile pin must then arrive 8,254 ps ahead
       of the clock, and no top closes in either grade, release 1.2
       included. With the budgets written as expressions the script
       stops. With the tile's constraints left at 850 MHz, the grade's top
       is laid out against the 850 MHz budgets.
     - high
     - The period and the tile budgets are set once per grade, in
       ``constraints/grade_850mhz.tcl`` and ``grade_900mhz.tcl``, which
       the constraints, the budget views, flat timing, the bench and the
       power analysis read by name. The top of each grade reads the tile
       budget views of its own grade.
     - The grade files, with the budget views read by name. Release 1.2's
       three routed DEFs, rebuilt on a clean checkout of 76d0eee with the
       grade files in place, are byte-identical to the released ones
       (SHA-256 ``sfu_tile`` fcc90fb54aa4, ``cashel_sfu`` eecee996d8d7,
       ``cashel_sfu_eco1`` ec3399a72659), and so are the tile views and
       the top's budget views.
   * - DR-25
     - Sign-off takes the period of each bench run from the first clock of
       the design file, and the power and IR drop from the workload run.
       The released design files and bench targets give 1.176 ns, so the
       grade's power would miss about 1.3 mW (4%) that scales with the
       clock, and its recorded bench runs and IR drop would be the
       850 MHz grade's.
     - medium
     - The grade has design files of its own with ``clk`` at 1.111 ns, and
       the project's bench and power targets take the grade's period.
     - ``power`` and ``ir`` of the grade's sign-off at 1.111 ns, and the
       grade's power split
   * - DR-26
     - The plan's RTL fallback named the reduction, the Newton unit and the
       scale multiplier so that they read as excluded. Every path that the
       reports show short of 1.111 ns lies in them or in the accumulate
       loop, which left only the rounding stage.
     - medium
     - Only the accumulate loop, the row broadcast and ``advance`` stay one
       cycle, because the requirements fix them so. Any other path may gain a
       stage after three implementation attempts have missed it, with the
       latency counted again against 64 cycles and the outputs bit-exact.
     - The latency of the grade's bench, and the run records of the three
       attempts that a stage needs. No stage was added: every path class
       met at the first attempt, and the grade's bench measures 49 cycles
       of latency
   * - DR-27
     - The plan took the top's baseline from release 1.1 (+30.7 ps) and
       called its worst paths SLVT. The grade's top comes from the patched
       RTL, whose worst path is the S1 gate into ``root_s1_q`` at +22.6 ps
       (+6.6 ps flat). The ``t_q`` path spends 435 ps in nine LVT cells,
       and every reported start and end is an LVT SDFHx1 flop.
     - low
     - The ECO level is the baseline, so the top needs about 42 ps and the
       flat paths 58 ps. Sizing and threshold on these paths come before
       any change of the RTL.
     - The grade's run record of the top's worst paths against the ECO
       level's, with their cells: ``root_s1_q`` +6.6 to +29.1 ps,
       ``pair67_s1_q`` +24.0 to +28.1 ps, ``t_q`` +24.8 to +24.0 ps
       (1.176 ns against 1.111 ns)

Review of the spare cells
-------------------------

The plan for spare cells in the 900 MHz grade, with the testbench's clock
change, was reviewed in the same way, with the grade's layout scripts,
checks, testbench, cell libraries and release 1.3's figures for facts.
The spares were worked through each stage of the tile and top flows, the
project's own checks and sign-off, the area against the held tile core and
the top's placed utilization, the cost of a fix against the grade's slacks,
and the bench change against ECO 1's patch. The reach rule held against
the geometry, and the rows below are the cases that did not.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - The flow collects flops by cell and traces their clocks. The tile's
       stitching takes every scan flop, so the spare flops join chains
       whose shift then stops at their tied clocks. The top's stitching
       stops on a flop clocked from no clock, the stage reports fail on
       unclocked registers, and the floorplan check finds flops in no
       chain.
     - high
     - Stitching at both levels, the top's leaf collection, the stage
       reports' check for unclocked registers, the flow log check and the
       floorplan check's chain count leave ``spare_*`` out by name, each
       with its reason. The chain rebalance and the scan enable's
       regrouping read the chains that stitching wrote, so no spare reaches
       them. The spare check after routing shows each spare input on its
       group's tie.
     - Scan shift through every chain of both grade levels
       (``make grade-scan``), the grade's stage reports, the flow log
       check's case ``flow_spare_clocks.txt`` (passes) and
       ``flow_unclocked.txt`` (fails), and ``make grade-spares``
   * - DR-29
     - ECO 1's testbench patch is locked and applied with no offset
       allowed. A clock change in the bench moves its hunks, so the ECO
       copy is not made, and the ECO level and the grade's top, whose bench
       is the copy's, do not build.
     - high
     - ECO 1's testbench patch is made again on the new bench, with ECO 1's
       own test lines unchanged, and all five levels are signed off again
       with the new bench.
     - The ECO copy's patch step in CI, and sign-off of all five levels in
       the release run
   * - DR-30
     - The spare gates were xp cells, which synthesis and placement bar for
       their pin access. 168 of them in each tile and about 250 at the top,
       routed to ties now and rewired later, risk routing markers that
       sign-off does not allow.
     - medium
     - The gates are the x1 and x2 cells that the flow already uses. A group
       is 1.59 um2, and 1.85 um2 with the clock gate.
     - ``routing`` and ``drc`` of both grade levels, and the spare check's
       cell count against the plan
   * - DR-31
     - The plan said that a fix through a spare costs at most about 20 ps,
       inside 26 ps of slack. The grade's flat setup is +20.4 ps, leakage
       recovery leaves the tile's path classes within 20 ps of the limit,
       and the spare gate itself takes 35 to 40 ps at SS, so a fix costs 40
       to 60 ps and fails on the datapath at 1.111 ns whatever the reach.
     - medium
     - A metal fix at 900 MHz serves the control logic, the register port
       and paths with that slack, and the specification gives per unit the
       slack that a fix can use.
     - The per-unit slack table in the specification, written by
       ``make grade-flat-timing`` from the grade's routed layouts
   * - DR-32
     - The tile's 65% stop runs on the netlist before the spares exist, and
       the top's placed utilization, 58.4% against the check's 59%, gains
       about 0.4 points with spares.
     - low
     - The floorplan stops count the planned spare area. The top's groups
       beyond those at the control units and those for the reach are taken
       out again while its placed utilization is over 58.9%, and the reach
       that results is stated.
     - ``make grade-floorplan`` on both grade levels with spares, and the
       top's placement log

Review of ECO 2
---------------

The plan of ECO 2, which makes the 900 MHz grade's top refuse the
reserved ``MODE`` value in metal alone, was reviewed in the same way, with
the register file, the interface document, ECO 1's files, the sign-off
configurations, the spare scripts and release 1.4's figures for facts. The
refusal was worked through the register file's decode, the acknowledge
and both resets, the spare rewire through the database and the router,
and the ``[frozen]`` table, the bench and the spare check against
sign-off. The logic of the change, the read path, the writes of 0, 1 and
3, ECO 1's bit 1, both resets and the register file's slack held, and the
rows below are the cases that did not.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-33
     - The change taps ``cfg_wdata[1]``, ``cfg_wdata[0]`` and the refusal
       net. Destroying and rerouting each touched net, as ECO 1 did, draws
       again a route of about 90 um from the north pins over the west
       region to the register file, on whatever layers the router picks,
       and the router also moves untouched neighbours and clock leaves
       (ECO 1 changed the pins of 157 nets and rerouted 219). M5 and V4
       shapes change, the held layers fail ``frozen``, and moved
       ``clk_cfg`` leaves eat into the top's 3 ps of hold at FF.
     - high
     - A tapped net keeps its wiring, and its new branch joins it at the
       pin of its load nearest the spare group. Every other net is held as
       special wiring in a scratch session from the patched DEF while only
       the change's nets are routed, and their wiring is spliced into the
       patched DEF. A goal bounds ``nets_rerouted`` to the nets that the
       change connects.
     - ``frozen`` of ``cashel_sfu_900mhz_eco2`` with the held layers and
       the ``nets_rerouted`` goal, and hold at FF at the ECO level
   * - DR-34
     - The flow set dont_touch on every spare gate and on both tie nets of
       each group, and the database refuses to connect or disconnect a pin
       of a dont_touch cell or net, so the change script stops at its
       first rewire.
     - medium
     - The script clears dont_touch on the spares that it uses and on
       their group's tie nets only, says why, and sets it again after the
       change.
     - The change script's run in ``make signoff``
   * - DR-35
     - ECO 1's bench patch points the bench at ECO 1's cases and file
       list. A copy that stacks ECO 2's patches on ECO 1's runs ECO 2's
       RTL on ECO 1's mode cases, which write 2 and 0xFFFFFFFE and expect
       them accepted with softmax rows, so the bench fails, or simulates
       ECO 1's register file.
     - medium
     - ECO 2's patched model writes ECO 2's cases into the ECO level's own
       folder, and the level's bench and file list name ECO 2's copy and
       cases.
     - ``bench`` of ``cashel_sfu_900mhz_eco2`` with the new refusal cases
   * - DR-36
     - The plan's mask list compared every GDS layer of the changed top
       with release 1.4's in a script of the project's own, a second copy
       of sign-off's ``frozen`` layer check on another source, which can
       disagree with it.
     - medium
     - The held layers are named in ``[frozen]``. The mask list names the
       layers that are not held, beside the ``frozen`` verdict, and the
       project compares no layer itself.
     - ``frozen`` of ``cashel_sfu_900mhz_eco2``, and the mask list in the
       hand-off views
   * - DR-37
     - The spare check would fail any used spare with an input on a tie,
       but a NAND2 used as an inverter keeps one input on the high tie,
       and a used spare flop keeps ``SE`` and ``SI`` low, as the
       specification says.
     - low
     - The list of used spares names the pins taken off the ties. The
       check holds those off the ties, the other pins of a used spare on
       them and its output loaded, and fails an unlisted spare with a
       load.
     - The spare check on the ECO level, and its failing cases in
       ``tests/test_checks.py`` (a listed pin left on its tie, an unlisted
       spare with a load, a used spare with its output open)

Review of ECO 3
---------------

ECO 3 was found from the interface and the requirements, by sending the
block legal input that the bench did not send and reading its ports. The
rows below are the faults, each with the run that failed before the
change and passes after it, and the two layout faults that the new tops
showed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-38
     - A gamma or beta row whose word count is not ceil(N/8), such as a
       one-word gamma row under ``LENGTH`` 2,048, sets
       ``STATUS.length_error``, although such a row replaces only its own
       words of the store. The model had the same rule.
     - medium
     - The feeder compares the word count of data rows (type 00 and 11)
       alone with ceil(N/8), and any row past 256 words still sets the
       bit. The model's rule is the same.
     - ``port_faults`` (gamma and beta rows of 1, 2, 255 and 256 words),
       the model test of parameter row lengths, ``make eco3-faults``
   * - DR-39
     - ``in_credit``, ``cfg_ack``, ``cfg_error`` and ``cfg_rdata`` are
       registers reset from the synchronized reset, which asserts at once
       but clears them only at the next edge of their clock, so a
       neighbour samples a credit or an acknowledge with the reset low.
     - high
     - Each is gated with its domain's synchronized reset, as
       ``out_valid`` was.
     - ``port_faults`` (30 falls of each reset inside an active cycle,
       checked 5 ps after the fall and 5 ps before the next edge),
       ``make eco3-faults``
   * - DR-40
     - A gamma or beta row is written straight into its store only while
       the replay and the row register are idle. Behind any data row,
       softmax too, it takes a row buffer and its own replay slot, one
       after the other, and a one-word row behind a 256-word beta row
       leaves 304 cycles after the softmax row before it.
     - high
     - The replay counts, from the first word, the layer-norm and RMS
       rows that still have to read the stores. A gamma or beta row is
       written from the feeder as it arrives when none is left, and
       otherwise waits at the head of the input FIFO. It never takes a
       row buffer or a replay slot.
     - ``port_faults``, ``gamma_beta``, ``workload``,
       ``make eco3-faults``
   * - DR-41
     - The bench counted the latency of a data row behind gamma or beta
       rows from the end of their store writes, an allowance that the
       requirements do not give, and held to the bound only rows whose
       credits had been withheld until ECO 1 added the other branch.
     - high
     - The bench counts from the row's last word in, or from the previous
       data row's last word out when that is later (DR-5), with no
       allowance, and holds every row with free credits to 64 cycles.
     - Every run; ``port_faults`` prints each row behind parameter rows
   * - DR-42
     - Laid out anew, both ECO 3 tops missed setup by 15 to 75 ps after
       placement, where release 1.4's grade top had 22 ps to spare. The
       global placer swelled cells for three more rounds of its own
       accord, which added 10% of wire length.
     - medium
     - ECO 3's tops place without route swelling. They route without
       violation.
     - Sign-off of ``cashel_sfu_eco3`` and ``cashel_sfu_900mhz_eco3``
   * - DR-43
     - The grade's spare groups are placed before placement's repair,
       and the buffers that repair, stitching and the clock tree add
       later stood up to 31 um from the nearest group on ECO 3's grade
       top, over the 25 um rule. Trimming a group, once utilization
       passed its bound, also stopped the flow, because the groups are
       held with dont_touch.
     - medium
     - ECO 3's grade top places its groups after repair and counts the
       SRAMs' clock pins, aiming at 22 um. Trimming clears the hold first.
     - The spare check on ``cashel_sfu_900mhz_eco3``

Review of ECO 4
---------------

The plan of ECO 4, which parks gamma and beta rows in the row buffers and
copies them into their stores beside the replay, was reviewed by one
reviewer with the requirements, the architecture plan and the plan of the
change, with ECO 3's sources, the specification and the interface for
facts. The reviewer worked row sequences through the plan with a
row-level timing model (both stores and one store, one to four data rows
between parameter rows, one-word rows, softmax rows between, withheld
credits, a coefficient load, ``rst_n`` in mid-copy) and found sound the
row rate of gamma, beta and data rows, the one-word row behind them, the
store read timing, the buffer ports, parameter rows of one store back to
back and the absence of deadlock. The plan was fixed as below, and the
first RTL's bench run showed DR-46 as the reviewer had predicted.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-44
     - A gamma or beta row behind a layer-norm or RMS row that still has
       to read its store waits at the head of the input FIFO for that
       row's whole replay, so gamma, beta and layer-norm rows of 2,048
       elements run at 328.92 cycles a row, and a layer-norm row sent
       after ``rst_n``, which reads no store, holds the stream the same
       way.
     - high
     - Such a row is parked in the next row buffer and copied into its
       store by the store's own engine beside the replay. Readers are
       counted per store, and only rows that read the store count.
     - ``parameter_stream`` (seven streams at 256.00 cycles a row),
       ``make eco4-faults``
   * - DR-45
     - Where one store takes a parameter row between every two data rows
       that read it (gamma and RMS rows), the store must take 256 writes
       and 256 reads for every 512 cycles of input, with the wait before
       each copy besides. Data rows then wait for the copies a little
       longer each time, and the latency grows to about 266 cycles once
       the buffers fill.
     - high
     - A layer-norm or RMS row waits at the head of the input FIFO while
       a copy ahead of it could start more than 28 cycles after its first
       word, or cannot yet tell when it starts. The bound holds, and the
       specification gives the row rate of such streams as an exception
       (258.42 to 260.25 cycles a row).
     - ``parameter_stream`` (three one-store streams, held to 263 cycles
       a row; latency at most 53)
   * - DR-46
     - The replay and the scalar results follow the ring of row buffers
       from a pointer. Parked rows leave the ring out of order, so after
       gamma, beta, layer-norm, layer-norm rows a later data row sits in
       the ring ahead of an earlier one. The first RTL replayed them out
       of order: every word of the two rows was wrong, and one row left
       278 cycles after its last word.
     - high
     - The replay keeps the data rows' buffers in a queue in arrival
       order, and the scalar result goes to the oldest row in it without
       one.
     - ``parameter_stream`` (streams with two and four data rows between
       parameter rows)
   * - DR-47
     - The plan let a parameter row go straight into its store once no
       row of that store waited in a buffer, which is true while the last
       one is still copying. A gamma row after gamma, layer-norm, gamma
       and softmax rows would then share the store's write port with the
       copy for 38 cycles.
     - medium
     - A row goes straight in only while its store has no parked row
       uncopied and no copied word still on its way to the store.
     - The rule in the copy engine. No run was made to show the case.
   * - DR-48
     - A copy that waited 8 cycles of ``clk`` after the last reader's
       replay ended could write word 0 before a one-word row frozen by a
       withheld credit had read it.
     - low
     - The wait counts cycles with ``advance`` high, as the reads move.
     - The rule in the copy engine. No run was made to show the case.
   * - DR-49
     - The eco stage repairs hold with ``scan_en`` free, as the clock
       tree stage does. The scan flops' hold arcs from D then read the
       enable as unknown, and on ECO 4's 850 MHz top a path in the Newton
       unit (``u_scalar.u_newton.exp_q[9]``) met hold by 13.3 ps there
       and missed by 4.4 ps at FF in flat timing, with ``scan_en`` low.
     - medium
     - ECO 4's tops repair hold a second time after the eco stage's
       route, with ``scan_en`` low.
     - Flat timing of ``cashel_sfu_eco4`` at FF

Review of ECO 5
---------------

The plan of ECO 5, in which a data row takes from the parked rows' buffers
the gamma and beta words that their copies have not yet written, the
copy runs from a row's last word down, a parked row whose store frees
while it arrives goes on straight into the store, a parameter row joins
the newest parked row of its store, and every row takes the first free
buffer, was reviewed by one reviewer with the requirements, the
specification and the interface, with ECO 5's RTL for facts. The reviewer
ran the bench on the RTL with checks of their own bound in (no store read
and write in one cycle, one access per buffer port, every forwarded or
copied read from a buffer that its engine holds) over 160 random mixed
streams with withheld credits and ``rst_n`` in mid-copy, 100 random
streams of full rows, and 3,000 short sequences and gap sweeps aimed at
merges and early copies. No check fired, every output word was right, the
full-row streams ran at 256.00 cycles a row with a latency of at most 53,
and the four-state reset check passed. ECO 5 also replaces the fix of
DR-45: the one-store streams run at 256.00 cycles a row and no row waits
at the FIFO head for a copy.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-50
     - A 256-word gamma row is parked and copied, and one-word data rows
       and one-word gamma rows alternate behind it. A gamma row waiting
       for a buffer gets the one that the data row ahead of it frees, in
       the cycle in which that row's store reads are still on their way,
       so it parks instead of joining the newest parked row. Three parked
       rows then hold every buffer, and the next data row waits for the
       256-word copy: 104 to 269 cycles after the previous row's last
       word out.
     - high
     - A parameter row waits at the FIFO head while it can join the
       newest parked row of its store as soon as the last reader's reads
       are done, at most 9 cycles.
     - ``parameter_stream`` (two one-word parameter rows behind a full
       one, each store, layer norm and RMS)
   * - DR-51
     - Full data rows with a short gamma or beta row between them (full
       gamma, beta and data rows, then data, two-word gamma, data, data
       rows repeated). The short row parks, since the data row before it
       still reads the store, and holds a buffer until that row's replay
       has ended, while the block holds one row replaying and one
       arriving. The data row after next then waits about 27 cycles for
       a buffer and starts 283 cycles after the row before it.
     - medium
     - None. Three buffers and single-port stores cannot keep the short
       row anywhere else, and the stream is not one of 2,048-element
       rows, which keep one row every 256 cycles. The specification
       states the case.
     - The reviewer's stream, not in the bench
