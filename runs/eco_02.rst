ECO trials: the trim stage on the routed result
================================================

ECO trial D (runs/eco_01.rst) met every timing target of the clock work on
the ninth run's database, but against release 1.0's sign-off it held 0.6 ps
less at TT (+15.2 ps, on ``scan_in[13]`` into ``e8_stream[0]``), took 0.24%
more standard-cell area (5,627.0 against 5,613.4 um2) and 0.16% more routed
wire (518,280 against 517,470 um). These trials ran a new last stage of the
ECO, ``flow/eco_trim.tcl`` (after ``flow/eco_again.tcl``), on trial D's
``13_eco.odb`` and ``13_eco.spef``, each on a copy of them, followed by
``flow/finish.tcl`` for the final views.

Where the area and wire went
----------------------------

Read from the final databases of release 1.0 and trial D (OpenSTA and
OpenDB sessions that were not committed; wire lengths from
``report_wire_length -detailed_route``, whose totals run about 80 um under
sign-off's):

- Cell area, +13.6 um2: repair buffers of the ECO's setup repair (151
  against 86 cells, +6.6 um2), hold buffers (+56 cells, +4.3 um2), wire
  buffers (+2.1 um2) and the channel feeds of the tree (+1.1 um2). The
  2,677 hold buffers of the HB family were all HB4xp67, the four-stage size.
- Wire, +810 um: 517,224 against 517,964 um after the detailed route, before
  any ECO (+740 um), and +167 against +237 um in the two ECOs. The clock nets
  account for +64 um of it (12,988 against 13,053 um); the rest is on signal
  nets. By layer, M6 and M7 carry 3,075 um more and M2 and M4 2,386 um less.
  Two-pin signal nets that run more than 5 um past the half-perimeter of
  their pins: 232 nets and 3,027 um in release 1.0, 259 nets and 3,453 um in
  trial D.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage
     - Result
   * - E
     - the trim stage with its detour part only, in its first form (the 258
       two-pin nets more than 5 um past their half-perimeter lose their wires
       and are routed again; kept where the routed wire is shorter), six
       threads, not committed in this form
     - routed wire 518,201 to 518,208 um, 0 router violations: not kept
   * - F
     - the trim stage of commit 385ad3e (hold buffer sizes, TT hold, detour
       nets), six threads
     - kept: cell area 5,625.6 to 5,532.5 um2, routed wire 518,201 to
       518,097 um, setup +16.7 to +16.8 ps at SS, hold +17.0 / +15.4 / +12.0
       to +17.8 / +17.4 / +11.2 ps at SS / TT / FF, 0 router violations

In trial F the shift session allowed 2,546 of the 2,677 HB buffers a smaller
size (shift hold at FF 12.3 to 11.1 ps in that session); the func session
then made 2,517 of them smaller, 93.1 um2 in all, leaving 1,590 HB1xp67, 689
HB2xp67, 238 HB3xp67 and 160 HB4xp67. One threshold-voltage step on the
input buffer of ``scan_in[13]`` (``input10682``, BUFx2 from LVT to RVT) took
the TT hold of func from 15.4 to 17.6 ps at the next path. The legalization
and route took 2,518 cells and 4,857 nets; the stage took 5,154 s beside
other runs. Hold at FF fell from 12.0 to 11.1 ps with the sizes: the smaller
buffers load their drivers less, and the stage judges only the paths through
each buffer.

Trial E showed that routing the detour nets again on the finished layout
does not shorten them; the part stays in the stage, as it ran in trial F,
but gains nothing by itself. A hold buffer that could be taken out instead of
made smaller would save little wire: of the HB buffers in trial D, 134 sit
between a single driver and a single load, and the wire that taking all of
them out could save is at most 25 um (routed lengths of the two nets less the
distance from driver to load).

Sign-off of trial F
-------------------

``signoff run signoff/lappet_mbp.toml -j 8`` ran on trial F's database: the
final views that ``flow/finish.tcl`` wrote from it and the hand-off views
built from it by the commands of ``make handoff``, in a clone of commit
385ad3e with the locked limits beside it. This is a trial sign-off, not a
release: the database was not built from one commit by ``make signoff``.
The synthesised netlist (the ninth run's, byte for byte release 1.0's) was
missing from the clone when the run started, so size, equiv and gatesim
failed on the missing file and the record check on the unmeasured
``synth_cells``; ``signoff run ... --only size,equiv,gatesim`` with the
netlist in place then passed all three (2, 6 and 24 items). Every other
check passed: 26 checks, with frozen, antenna, levels and faults not
applicable, and slack 42 of 42 items with no pending row.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.0
     - Trial D
     - Trial F
   * - Setup at SS, func
     - +0.5 ps
     - +16.7 ps
     - +16.8 ps
   * - Hold func SS / TT / FF
     - +14.6 / +15.8 / +4.0 ps
     - +16.8 / +15.2 / +12.0 ps
     - +17.8 / +17.4 / +11.2 ps
   * - Hold shift SS / TT / FF
     - +10.7 / +15.8 / +4.0 ps
     - +16.8 / +15.2 / +12.0 ps
     - +16.8 / +17.4 / +11.2 ps
   * - Standard-cell area
     - 5,613.4 um2
     - 5,627.0 um2
     - 5,533.9 um2
   * - Routed wire
     - 517,470 um
     - 518,280 um
     - 518,177 um
   * - Vias
     - 465,593
     - 469,006
     - 469,191
   * - Placed cells
     - 41,865
     - 41,998
     - 41,998
   * - Power (workload, SS)
     - 215.23 mW
     - 214.90 mW
     - 214.88 mW
   * - Static drop
     - 2.36%
     - 2.20%
     - 2.20%
   * - Insertion delay at SS (clk)
     - 524.3 ps
     - 422.3 ps
     - 422.3 ps
   * - Register skew at SS
     - 133.1 ps
     - 84.7 ps
     - 84.8 ps
   * - Port registers from the mean
     - 55.7 ps
     - 36.5 ps
     - 36.5 ps
   * - Clock-pin slew
     - 41.9 ps
     - 40.2 ps
     - 40.4 ps

Own checks on the trial's views and sign-off folder: scan flush, reset X
(netlist half; the RTL half is not run, as in every run), SLVT share
(10.3%), IR at the PHY pins, PHY slack and bench figures passed.
``make handoff-timing`` on its hand-off views gave setup +16.8 ps at SS and
hold +17.8 / +17.4 / +11.2 ps at SS / TT / FF in func, +16.8 / +17.4 /
+11.2 ps in shift, within 0.1 ps of sign-off at every corner and mode.

Against release 1.0, trial F is better on every timing, clock, power and
drop figure and on cell area, and worse on routed wire (+707 um, 0.14%), on
vias (+0.77%), on placed cells (+133) and on the count of stock DRC markers
that sign-off does not judge (55,593 against 55,254). Wire length is one of
the figures that runs/signoff.csv records, so trial F would not be a release.

Trial G: the clock rule on M6 and M7 only
------------------------------------------

The wire grows in the detailed route of the new tree, on signal nets. One
cause considered was the clock rule's double spacing on M4 and M5, where
the signals route most. Trial G ran the flow from the ninth run's placed
database (``9_detail_place.odb``) with ``create_ndr -spacing {M6:M7 *2}`` in
``flow/cts.tcl`` in place of ``M4:M7`` (not committed), eight threads, on
the working tree of the trim stage. At global route it gave 473.1 ps of
insertion at SS against 497.5 ps and 86.5 ps of register skew against 66.2
ps, with the global router's wire 599,431 against 599,645 um. After the
detailed route the wire was 517,821 um on the flow's count, against 517,964
um in the ninth run and 517,224 um in release 1.0: 143 um less than the
ninth run, a fifth of the gap. The spacing on M4 and M5 is therefore not the
main cause, and the rule stays on M4 to M7. The trial's ECO had not ended
when this record was written, and its figures after the ECO are not here.
