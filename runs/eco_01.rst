ECO trials: delay stages taken out on routed arrivals
====================================================

The ninth full run (runs/full_09.rst, commit c639619) ended its ECO with setup
at -9.8 ps at SS. Its ten worst endpoints were all paths from the rank unit's
byte and group counters, launched behind ``u_rank_unit.u_row_gate`` at about
478 ps, into the ``candidate`` and ``group_count`` registers, captured at
about 387 ps: 92 ps of clock spread. Each of those launching leaves hangs
behind two BUFx4 delay stages, one from the tree's leaf passes and one from
the balance on the global-route estimate, and on the routed database the
leaves stand about 50 ps after the registers' mean.

These trials ran the ECO stage of the flow (skew stage, shift session, func
session, finish and the clock figures) on the ninth run's detailed-routed
database: ``flow/finish.tcl`` was run again on its ``12_detail_route.odb`` to
make the ECO's start database, and its extraction (``13_eco_start.spef``) was
reused. Each trial ran with eight threads, as the full runs do. A read of the
ninth run's final database before the trials (an OpenSTA session over every
delay stage and clock gate, which was not committed) gave, for each stage,
the worst setup of the paths that its registers launch and capture; it showed
the row leaves launching with -9.8 to +7.8 ps and capturing with 99 to 145 ps
to spare, where the stage over all 519 row registers captures with only 39
ps.

The skew stage (``flow/eco_skew.tcl``) takes a delay stage out where its
registers launch with less than 15 ps at SS, the paths they capture can give
up the stage's delay, the registers would not come more than 20 ps before the
registers' mean, and hold would stay above -30 ps; one stage at most above any
register, the stage over fewer registers first. In every trial it took out
17 stages, one in front of each of 17 row leaves (27.9 to 35.4 ps at SS each,
15.8 to 21.5 ps at FF), over the leaves whose registers launched with -22.6
to +9.9 ps of setup at the ECO's start.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - Setup at the ECO's start, after the repair (estimates), after the route (ps)
     - Hold at SS / FF after the route (ps)
     - Nets left without guides
   * - ninth run
     - c639619
     - -22.6, +0.3, -9.8
     - +10.0 / +9.2
     - 0
   * - A
     - the skew stage with the removed stages' nets destroyed and the moved
       input nets timed on placement estimates; setup repaired to 20 ps, hold
       to 12 ps (not committed)
     - -2.1, +20.4, +3.2
     - -0.1 / +1.6
     - 17
   * - B
     - fde5bde: the removed nets left empty until after the route, and the
       shift session's new nets made again after the incremental route starts
     - -2.1, +20.4, +3.4
     - +0.3 / +1.7
     - 0
   * - C
     - c6ed2de: the moved loads spliced into their input nets' routed
       parasitics (``flow/spef_splice.py``)
     - -2.1, +20.6, -15.9
     - +16.9 / +11.9
     - 0
   * - D
     - fbeee48: trial C's result, with a second round of repair and route on
       its extraction (``flow/eco_again.tcl``)
     - -15.9, +20.1, +16.7
     - +17.0 / +12.0
     - 0

What the trials showed:

- Trial A left 17 nets of the shift session's hold buffers without a route.
  They were new nets without wires or guides, and connecting their pins again
  after the incremental global route had started did not bring them into it.
  A session that only started the incremental route, connected those pins
  again and ended it, on trial A's shift database, left all 42 such nets
  without guides; making each of them again as a new net after the start left
  none. The ECO now makes them again, and fails where any net with pins has
  neither wires nor guides before the detailed route.
- In trials A and B the repair saw +20.4 ps of setup and the route gave +3.2
  and +3.4 ps, and hold fell to -0.1 ps at SS in trial A. The worst setup
  paths after the route were row leaves that the skew stage had not touched,
  launching at 466 ps, and the worst hold path a row leaf capturing at 473
  ps. Those leaves hang on the same three leaf nets as the moved ones, and
  those nets had been timed on placement estimates because their routed
  parasitics lacked the moved pins, which put every leaf on them earlier
  than its routed arrival. Trial C keeps the routed parasitics of those nets
  and puts each moved load at the removed stage's input pin. Its start
  (setup -2.1 ps, hold -1.0 ps at SS) already shows the routed arrivals of
  the untouched leaves, which trials A and B had seen at +6.1 ps of hold.

- Trial C met hold with room (+16.9 ps at SS, +11.9 ps at FF) and took the
  flip-flop skew at SS from 71.5 to 65.1 ps, but three paths from
  ``u_rank_unit.g_select[3].u_select.hot[14]`` to ``candidate[27]`` to
  ``[29]`` missed setup by up to 15.9 ps, with the next path at +4.9 ps. The
  launching register drives a BUFx10 and then a BUFx16f that the repair put in
  for slew, whose output net of 42 loads took 31.5 fF of wire and 101 ps of
  routed delay to its farthest load (``place10143``, 302.9 ps of slew there).
  The ninth run's ECO had buffered the same net the same way, with the same
  wire (30.8 fF, 8.8 kohm summed over its segments), so the route was not
  worse than before: the repair had timed the new net on its placement
  estimate, which missed the routed wire by about 35 ps, and in the ninth run
  the path had had more slack around it. Three slew violations were left
  after the route. Setup margin on estimates cannot cover a miss of that size
  on a net of 42 loads, so the ECO gets a second round on its own extraction
  (trial D).

- Trial D ran ``flow/eco_again.tcl`` of commit fbeee48 on trial C's routed
  database and its extraction. The second round found 32 setup endpoints
  below zero, resized 42 cells (36 of them to a faster threshold voltage, 6
  up) and added 5 hold buffers, with setup +20.1 ps on its estimates; after
  its route (0 violations, 3,382 s for the round) setup was +16.7 ps at SS
  and hold +17.0 / +12.0 ps at SS / FF, with no slew violation. Its log
  counts no net whose wires it removed ("nets rerouted: 0"), although it
  changed 42 cells; every net had wires or guides before its detailed route,
  and the router left no violation, but why the count is zero was not
  found.

Figures after the ECO (flow extraction; clock figures from ``13_eco.clock``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Ninth run
     - Trial D
   * - Setup at SS (func)
     - +0.5 ps
     - -9.8 ps
     - +16.7 ps
   * - Hold at SS / FF (func)
     - +14.6 / +4.0 ps
     - +10.0 / +9.2 ps
     - +17.0 / +12.0 ps
   * - Insertion delay at SS / FF
     - 524.3 / 334.8 ps
     - 424.5 / 269.8 ps
     - 422.3 / 268.4 ps
   * - Flip-flop skew at SS
     - 98.8 ps
     - 71.5 ps
     - 65.1 ps
   * - Port registers from the mean, func SS / TT / FF
     - 41.8 / 35.9 / 32.7 ps
     - 23.6 / 18.1 / 15.2 ps
     - 21.9 / 16.8 / 16.3 ps
   * - Port registers from the mean, shift SS / TT / FF
     - 55.7 / 36.8 / 32.7 ps
     - 38.2 / 22.2 / 15.2 ps
     - 36.5 / 20.9 / 16.3 ps
   * - Clock-pin slew at SS / TT
     - 46.3 / 41.9 ps
     - 48.3 / 40.2 ps
     - 48.3 / 40.2 ps
   * - Clock buffers, delay stages
     - 1,064, 490
     - 1,181, 514
     - 1,164, 497
   * - Standard-cell area
     - 5,613.4 um2
     - 5,621.9 um2
     - 5,625.6 um2

The ten worst setup endpoints at SS after trial D (``13_eco.worst_setup.txt``)
run from the rank unit's byte counters and ``side`` registers, launched at
452.5 to 462.1 ps, into ``group_count``, ``candidate``, ``e6_tick11`` and
``e8_change``, captured at 385.1 to 391.7 ps, with 16.7 to 22.0 ps of slack.
The row leaves that launch them stand about 30 to 40 ps after the registers'
mean even with one delay stage out, and the skew stage takes out at most one
stage above any register.

Commit fbeee48 moved the first round's legalization and route into
procedures that both rounds share (``flow/eco_route.tcl``). Its first round,
run on the ninth run's database with ``ECO_STOP_BEFORE_ROUTE=1``, gave trial
C's figures at the start and after the repair to the tenth of a picosecond,
the same 208 changed cells and 209 nets without their wires, and no net
without wires or guides; its detailed route was not run again.

Release 1.0's figures above are from the same scripts on its databases
(runs/full_09.rst), and its setup, hold and area are sign-off's. The tenth full
run, a fresh clone of c6ed2de, gave the ninth run's databases byte for byte
up to the tree (``10_cts.odb``) and the same figures through the global
route, so the trials here stand for the ECO of a full run of the flow at
fbeee48. That run was stopped in its detailed route, for the sign-off of
trial D below.

Sign-off of trial D
-------------------

``signoff run signoff/lappet_mbp.toml -j 14`` ran on trial D's database: the
final views that ``flow/finish.tcl`` wrote from it, the synthesised netlist of
the ninth run (the same file in every run since release 1.0), and the hand-off
views built from it by the commands of ``make handoff``, in a clone of commit
c6ed2de with the locked limits beside it. This is a trial sign-off, not a
release: the database was not built from one commit by ``make signoff``.

::

    PASS  drc          3 of 3 items passed, 2478 s
    PASS  ir           2 of 2 items passed, 3302 s
    PASS  electrical   13 of 13 items passed, 3588 s
    FAIL  slack        42 of 43 items passed, 3589 s
            fail pending/setup/func/SS: nothing fails under the pending row lappet_mbp:slack:setup/func/SS: remove the row
    PASS  clocks       16 of 16 items passed, 4253 s
    PASS  routing      6 of 6 items passed, 4516 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL lappet_mbp (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, faults

Every check passed but slack, and slack failed only on the pending row that
listed the ninth run's setup miss: every timing item passed. The row is taken
out of ``signoff/pending`` with this record. Against release 1.0's sign-off
(runs/full_07.rst):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Trial D
   * - Setup, func at SS / TT / FF
     - +0.5 / +147.0 / +185.4 ps
     - +16.7 / +153.1 / +189.3 ps
   * - Hold, func at SS / TT / FF
     - +14.6 / +15.8 / +4.0 ps
     - +16.8 / +15.2 / +12.0 ps
   * - Hold, shift at SS / TT / FF
     - +10.7 / +15.8 / +4.0 ps
     - +16.8 / +15.2 / +12.0 ps
   * - Mean clock arrival of ``clk`` at SS / TT / FF
     - 524.3 / 403.9 / 334.8 ps
     - 422.3 / 324.1 / 268.4 ps
   * - Clock skew over the registers (sign-off clocks)
     - 133.1 ps
     - 84.7 ps
   * - Port registers, largest offset from the mean
     - 55.7 ps
     - 36.5 ps
   * - Clock-pin slew
     - 41.9 ps
     - 40.2 ps
   * - Static IR drop
     - 2.36% (14.9 mV)
     - 2.20% (13.9 mV)
   * - Power at TT, of it in the clock
     - 215.23 mW, 3.59 mW
     - 214.90 mW, 3.28 mW
   * - Standard-cell area, placed cells
     - 5,613.4 um2, 41,865
     - 5,627.0 um2, 41,998
   * - Wire length, vias
     - 517,470 um, 465,593
     - 518,280 um, 469,006

Trial D is better than release 1.0 in setup and hold at SS and FF, clock
skew, port offsets, slew, drop and power, and worse in hold at TT (0.6 ps
less), standard-cell area (+0.24%), wire length (+0.16%) and vias (+0.7%).

``make handoff-timing`` on trial D's hand-off views (worst slack in ps):

::

    corner mode       setup      hold lnk_setup  lnk_hold
    SS     func        16.7      17.0     717.3      41.9
    SS     shift      841.4      16.8    4828.3      41.9
    TT     func       153.1      15.4     692.1      81.8
    TT     shift      856.1      15.4    4803.1      81.8
    FF     func       189.0      12.0     680.2     100.6
    FF     shift      861.5      12.0    4791.2     100.6

Setup equals sign-off's at SS and TT to the tenth of a picosecond and is 0.3
ps less at FF (189.0 against 189.3). Hold in func at SS and TT is 0.2 ps
kinder than sign-off's (17.0 against 16.8, 15.4 against 15.2), and equal at FF
and in shift at SS: within the picosecond that the hand-off aims at. The
hand-off SDC takes one port reference register for all three corners where
sign-off picks one at each corner.

``make own-checks`` with that sign-off's folder passed every check: scan
flush (16 chains of 283 and 284 flops, 4,539 of 4,539 scan flops flushed),
reset X check on the netlist (its RTL half not run, as in every run: Icarus
cannot read ``rtl/ingress.sv``), SLVT share 10.3%, PHY IR (1.60% VDD and 1.81%
VSS at ``u_phy``), PHY slack (setup +345.7 ps at SS, hold +57.0 ps at FF at
the PHY pins) and the bench figures (12 cycles, 374.95 M events/s).
