First pass from the clock tree to GDS
=====================================

This is the first run of the back-end stages (``make cts`` to ``make finish``)
on the flat block. It started from the placed database of the placement run
that met timing at detailed placement (WNS +7.3 ps at SS, estimated wires).
Figures below come from each stage's ``build/flow/STAGE.figures`` file, written
by ``flow/figures.tcl`` with both corners loaded, func constraints and 5% OCV.

Clock tree
----------

The first trees hung each SRAM's clock pin on the nearest leaf net of the
register tree. Three level-store banks landed on one leaf, which then drove
its flops 90 ps late, and the ``e0`` input registers behind it missed hold by
174 ps at SS against the mean-arrival input delay. Hold repair stopped at its
buffer limit::

    [INFO RSZ-0032] Inserted 5366 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Each SRAM now gets a BUFx4 of its own beside its clock pin, fed from the net
that feeds a nearby leaf buffer whose arrival lies within 20 ps of the
registers' mean. ``-balance_levels`` took the register skew at SS from 143 to
113 ps on the same placement.

The tree builder treats the 23 clock gates and the PHY as macro sinks and
balances that tree with the PHY's 140 ps clock-tree path from its Liberty.
The PHY's ``clk`` pin is reached ahead of the registers' mean arrival by the
amounts below. The figure is the full 140 ps only at SS at global route, and
at FF it shrinks with the tree's latency (about 60% of the SS latency), since
the data sheet gives the PHY one latency for every corner. The PHY pins still
meet setup and hold at both corners.

Electrical repair after placement had skipped every net held constant by case
analysis, which left ``scan_en`` unbuffered::

    _56674_/A    320.00 72107.79 -71787.79 (VIOLATED)
    scan_en      320.00 25759.39 -25439.39 (VIOLATED)

The clock-tree stage now runs ``repair_design`` once with the case on
``scan_en`` lifted (317 buffers in 49 nets).

Routing
-------

The first detailed route stopped in its first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[1\].u_level_ram.rdata\[4\]
        in worker of routeBox ( 31920 7980 ) ( 35910 11970 ).

All 87 failures lay along the pin edges of banks 1, 3, 5 and 6. The SRAM pins
are 24 nm squares on M4, and every level-store macro stood at y = 1.080 um,
which puts each pin half a pitch off the M4 tracks. Blocking M5 to M7 over the
whole macros instead left global routing in overflow after 28 rounds, and a
3 um blocked strip along the pin edges still left 2,669 overflows. The global
route stage now moves each SRAM by less than one pitch (24 nm up, up to 22 nm
sideways) so that its pins lie on an M4 track and under an M5 track, and moves
the M4 to M5 vias of its supply grid with it. Global routing then had no
overflow and the detailed router passed the banks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - WNS FF (ps)
     - Hold SS / FF (ps)
     - Skew SS / FF (ps)
     - Latency SS / FF (ps)
     - PHY early SS / FF (ps)
     - PHY setup SS / FF (ps)
     - PHY hold SS / FF (ps)
     - Cell area (um2)
     - SLVT (%)
   * - 10_1_cts
     - -144.2
     - -2,313
     - 184.4
     - 7.7 / -1.3
     - 119.6 / 89.9
     - 458.5 / 285.6
     - 119.9 / 48.8
     - 221.8 / 456.1
     - 126.5 / 34.0
     - 5,671
     - 9.1
   * - 11_global_route
     - -115.3
     - -869
     - 168.9
     - 13.5 / 9.4
     - 104.9 / 85.4
     - 490.6 / 309.3
     - 150.2 / 76.8
     - 181.8 / 415.7
     - 156.1 / 61.3
     - 5,775
     - 12.1

Global routing had no overflow (7.40% of the derated resources used,
616,000 um of wire). Utilization stayed at 54.3%.

Detailed routing of this pass was still running when this record was
written. Its first pass left 12,665 violations, most of them end-of-line
keep-out and spacing on M2::

    [INFO DRT-0199]   Number of violations = 12665.
    eolKeepOut           0   5367      0    311      0    220      0     27      0     34      0     25

Not run on this pass
--------------------

- Fill, the final views and the GDS check were not yet reached. The
  finishing script was run once on an unrouted copy (1.7 million fillers,
  GDS instances equal to the database's, 85,249 via instances).
- The ECO stage, the hand-off views on a routed database and the full
  sign-off run were not run. The hand-off script was run on the unrouted copy
  only as far as the abstract LEF and the SDC, because extraction finds no
  wires there.
- Shift-mode hold was repaired (945 buffers at the clock tree) but not
  measured after routing.
