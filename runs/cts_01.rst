First clock tree on the closed placement
========================================

The clock tree and its repair (``flow/cts.tcl``) ran on the placement of
``place_02_level_store``. Figures from ``build/flow2/10_1_cts.figures``:

::

    setup_wns_slow     -144.2     setup_tns_slow   -2313
    hold_wns_slow         7.7     hold_wns_fast       -1.3
    clock_latency_slow  458.5     clock_skew_slow    119.6
    phy_clock_early_slow 119.9    phy_setup_slack_slow 221.8   phy_hold_slack_fast 34.0
    cells 44111   cell_area_um2 5670.5   slvt_pct 9.1

The repair log shows the cost of the tree:

::

    [INFO RSZ-0046] Found 2971 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5833 hold buffers.

Diagnosis
---------

- The skew of the ``clk`` tree is about 120 ps at SS. A launch at 551 ps and
  a capture at 421 ps cost the event counter's increment 130 ps
  (``cnt_sent`` to ``u_reg_block.counter``, -116 ps), and the sequence-store
  write (``u_delta_gen.e9_first_head`` to ``u_sequence_store`` ``wd_in[33]``,
  -154 ps) carries six hold buffers ahead of its logic.
- The held control address (``core_addr``, on ``ctl_clk``) reaches
  ``u_reg_block.target`` through about thirty hold buffers, 351 ps over the
  889 ps maximum delay of the crossing. Those buffers most likely come from hold repair
  in the ``shift`` mode, where both clocks are in phase but the ``ctl_clk``
  tree arrives about 380 ps before the ``clk`` tree.

Fixes for the next run, not yet made: balance the ``ctl_clk`` tree to the
``clk`` tree's insertion delay so that ``shift`` mode has no cross-domain hold
to repair, build the ``clk`` tree for lower skew (wire model on M5, larger
buffers, as the tool notes describe), and repair hold with a setup margin. The
PHY pins have 222 ps of setup slack at SS and 34 ps of hold slack at FF.
