===================================
Run 03: clock tree, routing and GDS
===================================

Both levels through clock tree, detailed routing, fill and GDS, from the
netlists of run 02 (the RTL before the top's timing fixes and the hash-queue
padding fix). Figures are from the extracted layouts, in ps.

=========================================  =====================  ======================
Figure                                     Partition              Top
=========================================  =====================  ======================
Setup WNS, SS (func)                       +40.6 (TNS 0)          -100.7 (TNS -4.3 ns)
Setup WNS, FF                              +217                   0.0
Hold WNS, SS                               +27.7                  +1.2
Hold WNS, FF                               +7.8                   -5.8
Clock skew at the flops, SS / FF           38.8 / 19.6            75 / 58 (clk_core)
Memory clock after its launching flops     +23 to +59             +26 to +192
Hold-buffer share of cell area             5.6%                   19.7%
SLVT share of cells                        2.4%                   14.5%
Router violations                          0                      0
Signal wire                                537,720 um             917,904 um
=========================================  =====================  ======================

The partition closes: setup and hold meet at both corners in all four modes,
with its GHASH digit step still the worst path (``u_ghash.key_q`` to
``operand_q``). The first partition route left one M4 spacing fault between
the two release-buffer macros, which abutted; a 0.48 um gap in the floorplan
cleared it.

The top does not. Its setup miss is in the mask arbiter, which run 04 changes.
Its hold-buffer area (19.7%, target under 10%) comes from the key-table
register files: each one's clock pin hung on a leaf net that also drove
another macro and many flops, 108 to 192 ps after the flops that launch into
it (design review R13 asks for about 20 ps). The clock-tree script now gives
each memory its own copy of its leaf buffer beside its clock pin, and delays
the clk_reg root to clk_core's arrival, since shift mode times the two
together. On a trial top at the clock-tree stage this cut hold buffers by 28%
and took the worst hold from -127 to +1.1 ps; it has not been routed yet.

Detailed routing of the top began at 37,700 violations and took 17.8 minutes
to reach none, with the congestion around the south corridor at x = 573 um.
The partition took about 21 minutes from synthesis to GDS, the top about 30.

Not run here: the sign-off command on these layouts, flat timing across the
levels, and the scan-wire share.
