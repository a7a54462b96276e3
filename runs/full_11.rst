Eleventh and twelfth full runs: layout faults that sign-off does not show
=========================================================================

The final GDS of commit 2170fc3 breaks the kit's rule V8.AUX.1 (each V8 cut
inside M8 and M9) at (459.272, 70.539) um and further places, which the
flow's deck flags but sign-off's sampled windows did not cover, and the deck drops
the spacing rules of the design rule manual that depend on the lengths of
the two facing edges (Plan, Layout rules beyond the deck). The project's
``layout-rules`` check (scripts/layout_rules.py) now measures both over the
whole die. This record gives what it found and what the layout changes did.
All runs below ran at eight threads in fresh clones with the locked limits
beside them, side by side with one another and with a CI run for part of the
time, so stage times are longer than on an idle machine.

The supply grid alone
---------------------

The supply grid of commit 2170fc3 (``flow/pdn.tcl``, the same file as in
release 1.0) was built again (``make pdn``), streamed to GDS in a scratch
session (``write_def`` and the flow's ``def2stream.py``, not committed) and
measured with ``layout-rules``:

- ``V8.AUX.1 cuts 167208 outside metal 84``, the first at
  (459.272, 70.539) um, the first place named above. The cuts
  belong to six VSS via arrays ``via8_9_8_1600_14_1_114_114`` at x =
  459.284 um, one on each core M8 strap that crosses the PHY's rows: the
  straps end at 459.304 um, 24 nm inside the M9 strap at 459.28 to
  460.88 um, and pdngen made arrays whose M9 is 8 nm wide and whose 40 nm
  cuts stand 16 nm out of the M9 strap. The via masters of the grid were
  read in an OpenDB session: this is the one master of 26 whose cuts stand
  outside its own metal.
- No other cut of V1 to V8 lies outside its metal, and no gap at a short
  edge on M1 to M3, M8 or M9.

With the grid stage's removal of such vias (commit 087cf04) the stage logs
``supply vias removed for cuts outside their metal: 6 (84 cuts)``,
``check_power_grid`` finds every part of VDD and VSS connected, and the
check gives ``V8.AUX.1 cuts 167124 outside metal 0``.

The track positions of the grid's M3 landings were read from the grid
database (OpenDB session, not committed): the landings of the stacks from M2
to M5 are 0.09 um wide with end edges of 28 nm, and with the M5 straps of a
pair 0.192 um apart the nearest usable M3 track beside a VDD landing's west
end stood 21 nm from it, against the manual's 25 nm from an edge of 36 nm or
less to the side of a wire; the VSS landings had none closer than 27 nm.
With the straps 0.216 um apart (commit f90ddcb) both nets' landings read 9 nm
to the track beside one end, which the router cannot use, and 27 nm to the
track beside the other.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stages
     - Result
   * - (stopped)
     - 087cf04
     - synthesis to global placement
     - stopped by hand when the M3 landings were found; not recorded further
   * - eleventh
     - f90ddcb (grid fixes)
     - synthesis to the ECO's second round
     - detailed route with no violations (1,715 s); ``layout-rules`` on the
       routed GDS (the first final views, written after the detailed
       route): every cut inside its metal, no gap on M2, M3, M8 or M9, and
       10,668 gaps on M1 (5,773 tip to side, 3,185 tip to tip under 31 nm
       between edges under 24 nm, 1,710 tip to tip under 31 nm between an
       edge of 24 to 36 nm and one under 24 nm), every one at a V1 landing
       on a standard cell's pin. The ECO's first round left setup at
       -15.6 ps at SS, and its second round stopped with RSZ-0074 in the
       setup repair's rebuffering
   * - twelfth
     - a23225a (vias inside the pins' M1)
     - the whole ``make signoff``
     - see below
   * - (stopped)
     - f110b8b
     - synthesis to the ECO's first round
     - stopped by hand to free the machine; its global route figures and its
       detailed route log (times aside) equal the twelfth run's

In the eleventh run's routed GDS every counted M1 gap lay where a V1
landing (the via's M1, 18 by 22 nm) stands partly out of the pin it serves,
leaving edges of a few to 22 nm that face the cell's other M1 closer than the
manual allows. The kit's cells alone break none of these rules in the check's
measure. On the eleventh run's database after the clock tree, pin access with
``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1`` found an access
point for each of the 145,051 pins (``#stdCellPinNoAp = 0``), and the
twelfth run uses it in pin access, the detailed route and the ECO routes.

The RSZ-0074 of the eleventh run was tried again on that run's ECO database
with the second round of commit b382862 (a global route of the whole design
before the incremental one): the rebuffering stopped on the same net, and the
setup repair without buffering that follows the error went on. The global
route of the whole design was then taken out again (commit f110b8b); the
twelfth run's second round did not meet the error.

Twelfth run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_RECORD=--record`` in a
fresh clone of commit a23225a.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result (flow figures at SS unless named)
   * - synthesis to detailed placement
     - 567 (PDN stage 142)
     - the grid stage removed 6 vias (84 cuts)
   * - clock tree and shift hold
     - 356 + 38
     - setup +809.1 ps on estimates, register skew 85.7 ps, 2,448 hold
       buffers
   * - global route
     - 574
     - setup +0.6 ps (TNS 0), hold +22.9 / +10.2 ps at SS / FF, no overflow
   * - detailed route
     - 1,824
     - no violations
   * - ECO: skew, shift session, first round, second round, trim
     - 138 + 133 + 1,958 + 1,274 + 1,686
     - after the first round setup +18.5 ps, hold +16.6 / +6.1 ps; the
       second round (hold at FF under 10 ps) ended at setup +19.1 ps, hold
       +15.7 / +6.1 ps; the trim stage's last figures setup +19.8 ps, hold
       +21.0 / +5.3 ps, 2,787 hold buffers after the second round
   * - finish after the ECO, hand-off views
     - 79 + 340
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC

``layout-rules`` on the final GDS (the file that the own check reads, also
measured ahead of it on a copy): every one of the 7,107,563 cuts of V1 to V8
inside its metal, no gap on M2, M3, M8 or M9 and none of the M1 tip to tip
rules, and 166 M1 gaps tip to side, each 18 nm between a V1 landing's edge of
25 or 29 nm and a pin side of 54 nm. In the two places read (the output
pins of an ``AND4x1`` at (54.410, 192.024) um and of an ``AND5x1`` at
(80.977, 190.944) um), the landing sits in the inner corner of the L-shaped
output pin, on its 18 nm bottom bar beside its vertical bar, and stands
11 nm out of the bar into the notch towards the cell's next pin, its cut
too; the router's option did not keep these landings inside the pin. These
166 gaps are a miss: ``layout-rules`` fails on them.

Sign-off of the twelfth run
---------------------------

::

    PASS  drc          3 of 3 items passed, 1278 s
    PASS  lvs          7 of 7 items passed, 759 s
    PASS  slack        42 of 42 items passed, 2056 s
    PASS  clocks       16 of 16 items passed, 2512 s
    PASS  ir           2 of 2 items passed, 3301 s
    PASS  routing      6 of 6 items passed, 3433 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lappet_mbp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks that followed: scan flush, reset X check (netlist; its RTL
half not run, as before), SLVT share (10.2%), PHY IR, PHY slack and bench
figures passed; ``layout-rules`` failed on the 166 M1 gaps above, so
``make signoff`` ended with an error and the run is not a release.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (runs/full_07.rst)
     - Twelfth run
   * - Setup at SS, func
     - +0.5 ps
     - +19.1 ps
   * - Hold at SS / TT / FF, func
     - +14.6 / +15.8 / +4.0 ps
     - +17.2 / +14.7 / +6.1 ps
   * - Port register skew at SS (``clk``, func)
     - 41.8 ps
     - 23.6 ps
   * - Clock-pin slew at TT
     - 41.9 ps
     - 39.5 ps
   * - Static drop VDD / VSS
     - 2.24% / 2.36%
     - 2.20% / 2.12%
   * - PHY pins, VDD drop / VSS rise (``make phy-ir``)
     - 1.60% / 1.81%
     - 1.60% / 1.80%
   * - Standard-cell area
     - 5,613.4 um2
     - 5,627.4 um2
   * - Routed wire
     - 517,470 um
     - 521,175 um (468,837 vias)
   * - Power at TT
     - 215.2 mW
     - 214.9 mW

The run wrote runs/signoff.csv with these figures; it is committed as the
figures of the flow on main.

``signoff run signoff/lappet_mbp.toml --only drc --seed 1 -j 4 --out
build/signoff/drc_seed1`` on the twelfth run's final views, beside its
sign-off: ``PASS drc 3 of 3 items passed``, the deck on 266 of the die's
1,326 windows, 52,623 markers in 17 rules that stock blocks break too, not
judged. One of its windows (window 203, 449.0 to 464.1 um by 67.2 to
78.6 um, read from the extent of its small shapes) holds the first place
named at the top, (459.272, 70.539) um.

Diagnosis on the flow's stock design
------------------------------------

To find what the router needs, OpenROAD-flow-scripts' own ``gcd`` design on
ASAP7 was run to GDS in scratch folders outside the project (nothing of it
is committed) and measured with ``layout-rules``. The end-of-line rule's run
was made twice, because the platform's setting of ``TECH_LEF`` overrode the
design's on the first try, which then equalled the stock run; it took effect
when given on make's command line.

- stock: 112 M1 gaps (84 tip to side, 19 and 9 tip to tip), all at V1
  landings, and 8 M3 gaps at its supply stacks' landings;
- with an end-of-line rule on M1 (``SPACING 0.025 ENDOFLINE 0.037 WITHIN
  0.0 ENDTOEND 0.031``) added to a copy of the technology LEF: 24 M1 gaps;
- with ``VIA_IN_PIN_MIN_LAYER = VIA_IN_PIN_MAX_LAYER = M1``: 1 M1 gap.

A second via from M1 to M2 with its M1 landing turned across (22 by 18 nm),
offered to the router in an additional LEF, was taken by the router and left
112 M1 gaps (86, 18 and 8). On this design the via-in-pin options took the M1
gaps from 10,668 to 166.

The end-of-line rule was then tried on this design with the via-in-pin
options: the flow of commit 2e1163a, its technology LEF replaced in
``flow/settings.tcl`` by a copy with that rule (a change that was not
committed), run from synthesis to the detailed route and the first final
views at twelve threads. The detailed route ended with no violations
(1,565 s), and ``layout-rules`` on that GDS counted 167 M1 gaps tip to side,
as the twelfth run's GDS of the same stage did (167): the rule does not
reach these landings, whose protruding edges are not line ends in the LEF's
sense.
