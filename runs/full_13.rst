Thirteenth full run: release 1.1
================================

The twelfth full run (runs/full_11.rst) left 166 M1 gaps at short edges,
which ``layout-rules`` counts and sign-off's deck drops, so it was no
release. This record gives the cause of those gaps, the flow step that now
removes them (``flow/pin_vias.py``, commits 8d64af4 to 45588e1), its trial
on the twelfth run's database, and the thirteenth full run, which is release
1.1.

The 166 landings
----------------

On the twelfth run's ECO database (``13_eco.odb``) every routed net's wire
was decoded in OpenROAD's Python, and each V1 via that lands on a standard
cell's M1 pin was measured against the pin's LEF rectangles: 133,170
landings on pins, of which 25,383 stand partly out of the pin. A V1 landing
(``VIA12``) is 18 nm wide and 22 nm along the cell's height, and an M2 track
crosses a pin bar of 18 nm that runs along the tracks 9 nm off the bar's
middle, so a landing on such a bar stands 11 nm out of it. Measured with the
short-edge rules on the cells' LEF M1 and the metal near it, with and without
the landing, 166 of the 25,383 add a gap, the same number as ``layout-rules``
counts on the GDS; all are on output pins ``Y`` of ``AND4x1``, ``AND5x1`` and
``OR5x1`` cells, which are C-shaped. There the landing stands into the notch
below the pin's top (or bottom) bar and cuts the bar's edge into a piece of
25 or 29 nm, a tip in the manual's terms, which faces the cell's obstruction
18 nm away, where M1.S.2 asks 25 nm. Without the landing that edge is 43 or
more nanometres long and 18 nm is the rule (M1.S.1).

In the AND4x1 cell, for example, the pin's top bar runs from x = 0.299 to
0.360 um and its vertical bar from 0.342 to 0.360 um; the router's via stood
at x = 0.333 um, and a via at 0.351 um on the same track has its whole landing
inside the vertical bar.

The step and its trial
----------------------

``flow/pin_vias.py`` runs after the ECO's trim stage and writes
``13_eco.odb`` again. For each landing that adds a gap it tries, in order:
the nearest place on the via's M2 track where the landing lies inside one pin
rectangle; places inside the pin on the two tracks above and below, joined by
a new V2 to the net's M3 where the net has a V2 on the old track; and places
on the via's own track between the old place and one inside the pin. A place
is taken only where the new metal touches no other net's metal, adds no pair
of edges on M1, M2 or M3 that breaks the manual's spacing (18 nm, the short
edge rules, 20 nm corner to corner), and keeps the V1 and V2 cut spacing.
The wire of each moved net is written again op for op; a round trip of every
routed net of the twelfth run through the script's decoder and encoder gave
the same bytes (43,222 nets).

Trials on the twelfth run's ``13_eco.odb`` (the step, then the finish stage in
a scratch folder, then the checks named):

.. list-table::
   :header-rows: 1

   * - Version of the step
     - Moved
     - Left
     - Result
   * - along the track only, no other V1 cut within 36 nm
     - 0
     - 166
     - each new cut stood 28.5 nm corner to corner from a cut of the supply
       rail beside it, as the old one did on the rail's other side
   * - corner to corner 27 nm (V1.S.2 and S.4), the new M2 judged by the gap
       rules on all M2 near it
     - 151
     - 15
     - the moved via's M2 came within 31 nm of the next via's M2 on the track
   * - also onto the tracks above and below, through the net's M3 at the old
       place or at a V2 of the net joined to it on the old track; aligned cuts
       18 nm apart (V1.S.1, V2.S.1)
     - 166 (15 onto another track)
     - 0
     - ``layout-rules`` passed; sign-off's ``lvs`` failed on 4 shorts, where a
       new M2 on another track overlapped a neighbouring net's M2
   * - no metal of another net touched, and moves partly into the pin last
       (45588e1, the released step)
     - 166 (151 along the track, 11 onto another track, 4 partly into the
       pin by 13 nm)
     - 0
     - ``layout-rules`` passed; ``signoff run --only lvs`` passed (7 of 7
       items, 270 s)

The flow's KLayout deck (platforms/asap7/drc/asap7.lydrc) was also run on
clips of 1.5 um around each of the 166 places, cut from the twelfth run's GDS
and from the GDS after the last version of the step: both gave the same
31,809 markers (most of them at the clips' edges), so the moves add nothing
that the deck flags and remove nothing that it shows. These clips and the
trials' databases are scratch files, not committed.

The thirteenth run
------------------

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_RECORD=--record`` ran in a
fresh clone of commit 45588e1 with the locked limits beside it and no step by
hand, on an idle machine but for the short probes named below. The whole
target took 13,768 s: 10,115 s of flow stages and about 3,600 s of sign-off
and own checks.

Every stage figure and clock figure file of the flow through the ECO's trim
stage (20 files) is the same as the twelfth run's, byte for byte, and so is
the final netlist: at eight threads the flow repeats, and the via step is the
one change. The via step found the same 166 landings on this run's
``13_eco.odb`` and made the same moves as in its trial (its report equal but
for the database names).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to detailed placement
     - 679
     - the same synthesised netlist as the twelfth run
   * - clock tree and shift hold
     - 372 + 38
     - the twelfth run's clock figures
   * - global route
     - 655
     - the twelfth run's clock figures
   * - detailed route, finish
     - 1,996 + 71
     - no violations left
   * - ECO: skew, shift, first round, second round, trim
     - 146 + 142 + 2,076 + 1,303 + 1,695
     - setup +19.1 ps at SS, hold +15.7 / +14.8 / +6.1 ps at SS / TT / FF
       on the ECO's extraction; the trim stage's result (routed wire 521,094
       to 521,003 um, hold at FF +5.3 ps) not kept, as in the twelfth run
   * - via step (flow/pin_vias.py)
     - 154
     - 133,170 landings on pins, 25,383 standing out of the pin, 166 adding
       a gap; 166 moved (151 along their track into the pin, 11 onto another
       track with a new V2, 4 partly into the pin), 0 left
   * - finish after the ECO, clock figures, hand-off views
     - 75 + 122 + 377
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 1658 s
    PASS  drc          3 of 3 items passed, 1919 s
    PASS  clocks       16 of 16 items passed, 2093 s
    PASS  lvs          7 of 7 items passed, 2199 s
    PASS  ir           2 of 2 items passed, 3007 s
    PASS  routing      6 of 6 items passed, 3230 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lappet_mbp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks passed

Sign-off's drc ran the deck on 266 of the die's 1,326 windows and found
54,002 markers in 16 rules that stock blocks break too, which it does not
judge, as in the twelfth run. The own checks: scan flush (16 chains of 283
and 284 flops, 4,539 flushed), reset X check on the netlist (its RTL half not
run, as before), SLVT share 10.2%, PHY IR 1.60% / 1.80%, PHY slack (+346.9 ps
setup at SS, +57.7 ps hold at FF at the PHY's pins), bench figures (12
cycles, 374.95 M events/s) and ``layout-rules``: 7,107,574 cuts of V1 to V8,
none outside its metal, and no gap at a short edge on M1, M2, M3, M8 or M9.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (runs/full_07.rst)
     - Twelfth run
     - Thirteenth run, release 1.1
   * - Setup at SS, func
     - +0.5 ps
     - +19.1 ps
     - +19.1 ps
   * - Hold at SS / TT / FF, func
     - +14.6 / +15.8 / +4.0 ps
     - +17.2 / +14.7 / +6.1 ps
     - +17.2 / +14.7 / +6.1 ps
   * - Hold at SS, shift
     - +10.7 ps
     - -
     - +10.1 ps
   * - Port register skew at SS (``clk``, func)
     - 41.8 ps
     - 23.6 ps
     - 23.6 ps
   * - Clock-pin slew at TT
     - 41.9 ps
     - 39.5 ps
     - 39.5 ps
   * - Static drop VDD / VSS
     - 2.24% / 2.36%
     - 2.20% / 2.12%
     - 2.20% / 2.12%
   * - PHY pins, VDD drop / VSS rise (``make phy-ir``)
     - 1.60% / 1.81%
     - 1.60% / 1.80%
     - 1.60% / 1.80%
   * - Standard-cell area
     - 5,613.4 um2
     - 5,627.4 um2
     - 5,627.4 um2
   * - Routed wire
     - 517,470 um
     - 521,175 um (468,837 vias)
     - 521,179 um (468,848 vias)
   * - Power on the workload
     - 215.2 mW
     - 214.9 mW
     - 214.9 mW

The via step adds 4 um of wire and 11 vias (the new V2s) to the twelfth
run's layout. The run wrote runs/signoff.csv again; of its 15 figures only the
routed wire moved (521,175 to 521,179 um).

``make handoff-timing`` on the run's hand-off views (after the sign-off), in
ps: func setup +19.1 / +146.7 / +185.6 and hold +15.7 / +14.8 / +6.1 at SS /
TT / FF, shift hold +10.1 / +14.8 / +6.1; through the PHY's ``link_up`` pin
setup +717.0 at SS and hold +42.4 at SS and +101.3 at FF.
``make integration-tables`` wrote doc/integration_pins.rst and
doc/integration_clocks.rst from the same views, and runs/layout.png and
runs/clock_tree.png were drawn from the run's final database.

``signoff run signoff/lappet_mbp.toml --release`` was not run on this
release's views.

A probe on the run's final GDS, not committed (KLayout's Euclidian space
check at 20 nm on the merged M1, keeping the pairs whose edges do not face
each other), found 2,408 M1 corner-to-corner pairs under 20 nm (the manual's
M1.S.6), every one touching a V1 landing; the same probe on the trial's GDS
of the same layout found none inside the kit's cells alone. In the one
read, a landing standing 11 nm out of a pin's bar is 19.3 nm corner to corner
from the cell's other M1. ``layout-rules`` does not measure corner spacing,
and sign-off's drc does not judge M1.S.6; these are not mended.
