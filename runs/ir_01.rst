Static IR at the two small stores: solves on the fifth run's layout
====================================================================

The fifth full run (runs/full_05.rst) met every check but ir: 3.41% VDD drop
at ``u_sequence_store.u_macro`` and 3.13% at ``u_base_store.u_macro``, against
3% (18.9 mV at 0.63 V). This record gives the solves that chose the change in
commit 5b86819 (bump sites kept to a 21.6 um pitch in 708554e, with the same
point list).

How the figures were made
-------------------------

Each figure below is a static solve of OpenROAD's ``analyze_power_grid`` on
the fifth run's final database (``build/signoff/layout/final.odb`` of that
run), with the instance powers, layer resistances and supply voltage of that
run's sign-off ir check, taken from the script that the check wrote for the
run. Only the source points (bump sites) or the supply straps were changed
between solves. The straps were added to a copy of the database by a script
that drew 1.6 um M9 straps with the grid's own 14 x 14 V8 arrays at every M8
crossing of their net; that the PDN stage draws the same straps and vias was
checked by running the changed ``flow/pdn.tcl`` on the fifth run's pin
database (below). These solves and the scripts that made them are exploration
only and are not committed; the figures that count are the sign-off's own, in
the run that carries the change (runs/runs.rst).

A further solve on the PDN stage's database with only the macros drawing
current put the sequence store at 21.3 mV, close to the 21.5 mV of the full
design: the stores' drop is their own current (about 4.7 mW, 7.4 mA each at
sign-off activity), not the logic around them.

Where the drop is
-----------------

Each store draws its current through the core M8 pair over it (VDD at
y = 204.08 um, VSS at 200.88 um) and its eight M5 strap pairs. The M9 straps
that feed that pair stand 2 to 5 um beside the store, and the nearest VDD
bumps feed them 15 to 25 um away (rows at y = 183.6 and 226.8 um). With
7.4 mA on one 1.6 um M9 strap (0.25 ohm/um), each micron between a bump's
feed point and the store's M8 crossing costs about 1.8 mV by that estimate.
Solves A and S1 below, whose nearest VDD feed points stand 1.7 um and 6.4 um
from the base store's VDD crossing, gave 14.2 mV and 19.8 mV there. The fifth run's record read the
5 to 7 mV step over the logic beside the stores as the store's own strap
connection; these solves show that most of it is the M9 and M8 path from the
bumps.

Solves
------

Drop at SS in mV (VDD drop, VSS rise). "Worst" is the worst point of the die.

.. list-table::
   :header-rows: 1

   * - Solve
     - Change from the fifth run
     - VDD worst
     - VDD base / sequence store
     - VSS worst
     - VSS base / sequence store
   * - X0
     - none (reproduces the sign-off figure)
     - 21.5 (3.41%)
     - 19.7 / 21.5
     - 18.7 (2.96%)
     - 17.2 / 18.7
   * - A
     - a VDD bump on the VDD strap beside each store, fed at the store's
       height (physically too close to the cell's VSS bump)
     - 14.2 (2.25%)
     - 14.2 / 13.7
     - not solved
     -
   * - S1
     - a bump pair per store 10.8 um either side of its centre, core bumps
       within 20 um removed
     - 19.8 (3.14%)
     - 19.8 / 17.0
     - 24.8 (3.94%)
     - 24.8 / 18.0
   * - S2
     - VDD bump at the store's height, VSS 21.6 um above, core bumps within
       20 um removed
     - 14.3 (2.27%)
     - 14.3 / 13.8
     - 25.1 (3.99%)
     - 25.1 / 19.2
   * - G2
     - an M9 strap of each net over each store where none stands (VSS at
       x = 35.08 and VDD at 38.88 um over the base store, VDD at 391.48 um
       over the sequence store), bumps unchanged
     - 17.5 (2.78%)
     - 16.2 / 17.5
     - 18.7 (2.97%)
     - 14.9 / 18.7
   * - V1
     - G2, and the two core bumps of each store's cell moved over the store,
       keeping their rows and feeding every strap of their net under them
     - 14.1 (2.24%), logic at (304.5, 166.1 um)
     - 13.9 / 13.3
     - 14.9 (2.36%), logic at (141.5, 165.8 um)
     - 8.6 / 9.7
   * - V2
     - G2, and those bumps moved to 10.8 um above the VDD M8 strap and below
       the VSS one
     - 19.7 (3.13%)
     - 19.7 / 17.2
     - 14.9 (2.37%)
     - 12.6 / 13.0

V1 was taken: both stores fall below the logic's own worst points, which are
unchanged (14.1 and 14.9 mV), so the die's worst drop becomes the logic's.
In V1 the sequence store's pair stands where a 21.6 um pitch to the next
column's bumps allows (VDD at x = 398.48 um, VSS at 395.28 um); the straps
under those pads are the same as with the pair at the store's centre, so the
point list and the solve are the same.

The grid change adds only M9
----------------------------

The changed ``flow/pdn.tcl`` was run on the fifth run's ``4_pins.odb``. Its
supply shapes differ from the fifth run's ``5_pdn.odb`` only by three M9
straps (VSS at x = 34.28 to 35.88 um, VDD at 38.08 to 39.68 um and 390.68 to
392.28 um) and their 36 V8 arrays, listed in the same order otherwise. M9
carries only the supply and no stage reads it for signals, so placement, the
clock tree and routing see the same layers as in the fifth run.
