Seventh full run: SIGNOFF PASS from a fresh clone
=================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran in a fresh clone of
commit 708554e with the locked limits beside it and no step by hand. Its flow
is the fifth run's (e3789c8) with one change: the M9 straps over the two small
stores (``flow/pdn.tcl``) and the bump sites over them in the sign-off
configuration (runs/ir_01.rst). A CI run went on beside it during the flow,
and a release sign-off on a copy of the clone beside its sign-off (below), so
the stage times are longer than on an idle machine. The whole target took
12,019 s: 6,601 s of flow stages and about 5,400 s of sign-off and own checks.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to detailed placement
     - 846 (PDN stage 234)
     - the same synthesised netlist as the fifth run (compared byte for byte)
   * - clock tree and shift hold
     - 479 + 65
     - setup +809.1 ps at SS on estimates, skew 79.5 ps, 2,622 hold buffers
   * - global route
     - 466
     - setup +0.3 ps at SS (TNS 0), hold +17.8 / +10.2 ps, no overflow
   * - detailed route
     - 1,996
     - no violations left
   * - finish
     - 129
     -
   * - ECO, shift session and func session
     - 252 + 1,759
     - setup from -16.9 to +0.5 ps at SS, hold +14.6 / +4.0 ps, no slew
       violation, routed with no violations
   * - finish after the ECO, hand-off views
     - 93 + 516
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC

Every stage figure from the clock tree to the ECO equals the fifth run's, and
the final netlist is the same file. The one figure that moved is the shift
session's hold at FF (+10.3 ps against +10.4 ps): the M9 straps change the
coupling that extraction sees on the top signal layers by a little.

Sign-off
--------

::

    PASS  lvs          7 of 7 items passed, 2515 s
    PASS  slack        42 of 42 items passed, 3248 s
    PASS  clocks       16 of 16 items passed, 3898 s
    PASS  ir           2 of 2 items passed, 5152 s
    PASS  routing      6 of 6 items passed, 5233 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lappet_mbp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks passed

The run wrote runs/signoff.csv with the same figures as the file committed
from the fifth run's sign-off, so the file did not change.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (sign-off)
     - Limit
   * - slack
     - setup +0.5 ps at SS, +147.0 ps at TT, +185.4 ps at FF (func); hold
       +14.6 / +15.8 / +4.0 ps (func), +10.7 ps at SS (shift)
     - 0
   * - clocks
     - port registers within 41.8 ps of the mean at SS, 35.9 ps at TT and
       32.7 ps at FF (``st_link_up``); clock-pin slew 41.9 ps at TT
     - 44.45 ps; 60 ps
   * - ir
     - 2.24% VDD drop (14.1 mV at ``sram_clkbuf_17``, 304.452, 166.05 um),
       2.36% VSS rise (14.9 mV at ``clk_delay11677``, 141.507, 165.78 um)
     - 3%
   * - power
     - 215.2 mW at TT, 205.2 mW of it in the macros
     - estimate
   * - drc, lvs, routing, parasitics, electrical
     - every item passed; 0 DRC violations, 0 router violations
     -

The drop map's points at the stores and the PHY (mV):

.. list-table::
   :header-rows: 1

   * - Place
     - VDD drop, fifth run
     - VDD drop, seventh run
     - VSS rise, fifth run
     - VSS rise, seventh run
   * - ``u_sequence_store.u_macro``
     - 21.5
     - 13.3
     - 18.7
     - 9.7
   * - ``u_base_store.u_macro``
     - 19.7
     - 13.9
     - 17.2
     - 8.6
   * - ``u_phy``
     - 10.1
     - 10.1
     - 11.4
     - 11.4

These equal the V1 solve of runs/ir_01.rst to the tenth of a millivolt.

Own checks
----------

All passed: scan flush (16 chains of 283 and 284 flops, 4,539 of 4,539 scan
flops flushed), reset X check on the netlist (the RTL half is not run, as
before: Icarus cannot read ``rtl/ingress.sv``), SLVT share 10.5%, PHY IR
(1.60% VDD and 1.81% VSS at ``u_phy``), PHY slack (setup +315.2 ps at SS,
hold +55.3 ps at FF at the PHY pins) and the bench figures (12 cycles,
374.95 M events/s).

Hand-off views read alone
-------------------------

``make handoff-timing`` on this run's hand-off folder (worst slack in ps; the
``lnk_`` columns are the paths from the PHY's ``link_up`` pin into the core, to
``u_phy_tx.link_sampled``):

::

    corner mode       setup      hold lnk_setup  lnk_hold
    SS     func         0.5      14.6     589.1     135.0
    SS     shift      840.4      10.7    4700.1     135.0
    TT     func       146.7      15.6     616.1     136.7
    TT     shift      854.6      18.4    4727.1     136.7
    FF     func       185.4       4.0     630.7     135.0
    FF     shift      859.8      10.3    4741.7     135.0

Against the sign-off's figures: func at SS and FF and every setup figure of
shift are equal to the tenth of a picosecond; func at TT gives 0.3 ps less
setup and 0.2 ps less hold, since the hand-off SDC takes one port reference
register for all three corners where sign-off picks one at each corner. Shift
hold at TT and FF differs more: sign-off gives 15.8 and 4.0 ps, the same
figures as its func hold at those corners, and the hand-off views give 18.4
and 10.3 ps. The cause of that difference was not examined.

Release sign-off
----------------

Once the hand-off views were written, the clone (without its sign-off output
folder) was copied with the locked limits beside it, and
``signoff run signoff/lappet_mbp.toml --release -j 7 --out build/signoff_release``
ran on the copy beside the run's own sign-off, against the committed
runs/signoff.csv (5,723 s). The copy's checkout had no change.

::

    PASS  ir           2 of 2 items passed, 5488 s
    PASS  routing      6 of 6 items passed, 5706 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lappet_mbp: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release run. Its figures equal the run's own
sign-off, and the record check found every figure within its bound of
runs/signoff.csv.
