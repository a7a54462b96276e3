First placement of the full design
==================================

The first synthesis of the complete RTL (TICKS = 512) gave 31,871 logic cells
without buffers and ties, 4,175 um2 of logic and 4,542 flops, well short of
the planned 48,000 cells. We kept TICKS at 512, the top of the accepted range,
so the window does not move the count any closer. The die was set to
505.4 x 252.7 um (2:1) for 53.2% utilization at synthesis.

Placement at SS with 5% OCV, 27 ps of uncertainty and ideal clocks
(``flow/path_report.tcl``, flow at commit 554f950):

::

    rank stage 1 (E3)                      slack     7.2 ps
    rank stage 3 (E5)                      slack     1.8 ps
    level-store write, all 16 banks (E8)   slack  -127.7 ps  worst at g_bank[0].u_level_ram.u_macro/wd_in[38]
    base subtract and window check (E2)    slack    57.4 ps
    PHY data                               slack   162.3 ps
    worst path: u_level_store.read_select[9] to e8_moved_word[5], slack -233.2 ps

Diagnosis
---------

- The level-store read mux was the worst group. The registered one-hot bank
  selects were placed in the north band, and each drove the 39 AO22 gates of
  its bank's read word through about 400 ps of buffered wire before the OR
  tree even started. The macro's own 240 ps clock-to-output was not the
  limit.
- ABC mapped the quantity and count adders of the E7 to E8 path as ripple
  chains, because synthesis targets the full 889 ps and sees no wire and no
  macro setup. The parity after the adder came out as a chain too.

What failed or went unchecked: hold and clock skew (ideal clocks), and the
rank stage 4 endpoints, which the path report did not find in this run.

The fixes are in ``place_02_level_store``.
