Layer-norm mean precision
=========================

The first version of the arithmetic formed the row mean with the 25-bit
reciprocal of the row length that the variance uses. The model showed a
row where that is too coarse: LENGTH 2,038, 2,037 elements of 255.0 and one
of 254.0, epsilon 1e-5. Each 255 came out as 0x3CBF (0.02332) where the
float64 answer rounds to 0x3CB4 (0.02193), 11.3 BF16 ulp off, because the
mean's error of 2^-23 of 255 is not small against the spread of the row.

The mean now uses a 41-bit reciprocal, floor(2^(40+pn)/N), whose top 25
bits are the reciprocal of the variance path, so one divider serves both.
The same row then lands within 0.32 ulp, and rows of 1,000 to 2,047 elements
of this pattern within 0.54 ulp. The register file's divider takes 41
cycles of ``clk_cfg`` for it, and every length from 1 to 2,048 was checked
against the formula in simulation.

The case stands in the ``special`` bench run. The RTL failed it while the
divider was still 25 bits wide (every lane of row 20 gave 3cbf against
3cb4), and passes since.
