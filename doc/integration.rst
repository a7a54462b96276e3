LAPPET-MBP integration notes
============================

LAPPET-MBP is delivered as one hard block, ``lappet_mbp``, of 505.416 x
252.720 um, and the chip carries eight copies. It takes the matching engine's
event stream at its west edge and drives the die-to-die transmit PHY, which
sits inside the block at the east edge. These notes give what the chip team
needs beyond the LAPPET-MBP interface specification, which remains the
reference for behaviour at the ports.

The figures below come from the final database of the thirteenth full run
(runs/full_13.rst, commit 45588e1), the database of release 1.1, whose
sign-off gave SIGNOFF PASS. The pin and clock tables are generated from the
hand-off folder by ``make integration-tables``.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Figure in the thirteenth full run (runs/full_13.rst, commit 45588e1)
     - Evidence
   * - PHY interface
     - ``tx_data`` and ``tx_valid`` meet setup by 346.9 ps at SS and hold by
       57.7 ps at FF at the PHY pins; ``link_up`` into the core meets setup by
       717.0 ps at SS and hold by 42.4 ps at SS and 101.3 ps at FF; the lanes
       and ``d2d_fclk`` carry no constraint, with the reason in the SDC; the
       clock reaches the PHY's clk pin 146.5 ps ahead of the registers' mean
       at SS and 82.1 ps at FF (the flow's clock figures after the ECO),
       against the 140 ps of its Liberty
     - sign-off slack, ``make phy-slack``, ``make handoff-timing``
   * - Static IR
     - 2.20% VDD drop and 2.12% VSS rise on the die (limit 3%), 1.60% and
       1.80% at the PHY's supply pins (limit 2%), with the PHY's 35 mW and
       every macro's draw
     - sign-off ir, ``make phy-ir``
   * - Sustained workload
     - 374.95 M events/s at a fixed latency of 12 cycles, matching the
       reference model, on the RTL and the final netlist; its activity gives
       the power (214.9 mW) and the drop
     - sign-off bench, gatesim, power and ir
   * - Hand-over
     - every view below built by ``make handoff`` from the final database;
       the committed PHY views equal the built ones
     - sign-off rebuilt, ``make handoff-timing``

Hand-off views
--------------

``make handoff`` writes every view from the final database into
``build/flow/handoff``. None of them is kept in the repository except the
PHY's own views, which the generator in ``views/`` writes and which sign-off
compares with a fresh build.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lappet_mbp.gds``
     - Layout of the block, with the SRAMs and the PHY as empty cells
   * - ``lappet_mbp.lef``
     - Abstract: pins, supply pins and obstructions on every occupied layer
   * - ``lappet_mbp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the block, one corner each
   * - ``lappet_mbp.v``
     - Netlist, without filler and tap cells
   * - ``lappet_mbp_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of every signal net
   * - ``lappet_mbp_func.sdc``, ``lappet_mbp_shift.sdc``
     - Constraints of the two modes, standalone
   * - ``lappet_mbp_clocks.tsv``
     - Clock insertion delay at the port register groups (tables below)
   * - ``d2d_tx_phy.lef``, ``d2d_tx_phy_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - The PHY's views as the block uses them
   * - ``d2d_tx_phy.sv``
     - Behavioural model of the PHY used by the testbench

Notes on the views:

- ASAP7 has one set of extraction rules, so the three SPEF files hold the same
  extraction.
- Each Liberty model is written in a session with only its own corner loaded,
  so that no corner takes another corner's delays. The models are written
  from the func SDC without its driving cells, which would otherwise be
  counted into every arc. The one arc that we compared with the netlist
  carries no OCV derate: at ``ctl_ack`` at SS with 5 fF, the model's delay
  times the 1.05 late derate equals the netlist's arrival of 700.0 ps. The
  chip must apply its own derates to the models.
- The SDC files are written by the timer after the block's constraints have
  been read on the final layout with SS, TT and FF loaded together. They
  source no other file. Each port delay counts from a fixed register clock
  pin (``-reference_pin``), so the SDC is read with the netlist and SPEF, not
  with the Liberty model. Derates on the SRAMs and the PHY name their
  libraries by wildcard, because every corner's library has its own name.
- Sign-off picks the reference register at each corner alone, and the
  hand-off SDC picks one for all three corners, so port path slacks differ
  by up to 1.7 ps. ``make handoff-timing`` reads the hand-off views alone
  (netlist, SPEF, SDC, the PHY's Liberty and the kit's Liberty). On the
  thirteenth run's views it gives, in ps, func setup +19.1 / +146.7 / +185.6
  and hold +15.7 / +14.8 / +6.1 at SS / TT / FF, and shift hold +10.1 /
  +14.8 / +6.1; sign-off gives +19.1 / +147.6 / +185.8, +17.2 / +14.7 / +6.1
  and +10.1 / +14.7 / +6.1 (runs/full_13.rst). Through the PHY's ``link_up``
  pin it gives setup +717.0 ps at SS and hold +42.4 ps at SS and +101.3 ps
  at FF.
- The SRAM views are typical only and are derated by 10% each way, so every
  timing figure through an SRAM is an estimate.

Pins
----

The event port, ``clk`` and ``rst_n`` are on the west edge. The control port,
``ctl_clk``, ``ctl_rst_n``, scan and status are on the north edge. The PHY's
lanes and forwarded clock are on the east edge. Signal pins use M4 (west and
east) and M5 (north). M8 and M9 carry the supply grid.

.. include:: integration_pins.rst

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers of
its clock, not from the clock port. An input delay of 355 ps on ``ev_data``
means that the data may change up to 355 ps after the ``clk`` edge as seen at
the mean register. Seen from the block's ``clk`` port, an input may
therefore arrive up to its budget plus the mean insertion delay (table under
Clocks) after the edge. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
outputs carry 5 fF in both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input delay (ps), max / min
     - Output delay (ps), max / min
   * - func
     - ``ev_valid``, ``ev_data``
     - ``clk``, 889 ps
     - 355 / 0
     -
   * - func
     - ``st_link_up``, ``st_clear_busy``, ``st_error``
     - ``clk``
     -
     - 490 / 0
   * - func
     - ``scan_in``
     - ``clk``
     - 355 / 0
     -
   * - func
     - ``ctl_req``, ``ctl_we``, ``ctl_addr``, ``ctl_wdata``, ``ctl_ack``,
       ``ctl_rdata``
     - ``ctl_clk``, 4.0 ns
     - 2000 / 0
     - 2000 / 0
   * - shift
     - ``ev_valid``, ``ev_data``, ``scan_in``, ``st_*``, ``scan_out``
     - ``clk``, 5.0 ns
     - 2000 / 0
     - 2000 / 0
   * - shift
     - ``ctl_req``, ``ctl_we``, ``ctl_addr``, ``ctl_wdata``, ``ctl_ack``,
       ``ctl_rdata``
     - ``ctl_clk``, 5.0 ns
     - 2000 / 0
     - 2000 / 0

- ``scan_in`` has no budget in the specification in the func mode, where it
  reaches only deselected scan inputs. We give it the event port's budget so
  that those paths stay timed.
- ``scan_en`` is held by case analysis (0 in func, 1 in shift) and has no
  delay. ``scan_out`` is 0 in func.
- ``rst_n`` and ``ctl_rst_n`` are bounded by a maximum delay of 889 ps from
  the pin, with no hold check, in both modes.
- ``d2d_lane`` and ``d2d_fclk`` carry no constraint. They are the PHY's
  analog outputs, wired to the ports with no timing arcs.
- Uncertainty is 27 ps for setup and 8 ps for hold, with 5% derates on cells
  and nets.

Clocks
------

``clk`` drives the core, every SRAM and the PHY. ``ctl_clk`` drives only the
control port. The two are asynchronous in func and meet only in the control
handshake's synchronizers and held fields, which are bounded by one core
period. In shift the tester drives both at 5.0 ns in phase.

The block's tree starts at the clock port, and the chip must not balance the
block's registers or the PHY's clock on its own. The insertion delay at each
port register group is given below. In the thirteenth full run sign-off
found every port register of ``clk`` within 23.6 ps of the registers' mean at
SS (``st_link_up``), 20.2 ps at TT and 19.7 ps at FF (``u_ingress.e0_valid``),
against 44.5 ps.

.. include:: integration_clocks.rst

Resets
------

Both resets are asserted low and asynchronously, and each is released
through a synchronizer in its own clock domain. When each clock may stop,
what each reset clears, and what the ports do in the first cycles after it,
are given in the interface specification (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 32 cycles of ``clk`` (28.5 ns)
   * - ``ctl_rst_n``
     - 8 cycles of ``ctl_clk`` (32 ns)

After ``rst_n`` rises the core runs its initial clear, which ends within
2,400 cycles. Events captured before ``st_clear_busy`` is sampled low after
it are ignored.

Scan
----

The block has full scan with 16 chains from ``scan_in[i]`` to
``scan_out[i]``. The thirteenth full run has 4,539 flops in chains of 283 and 284,
with five lockup latches where a chain passes from ``clk`` to ``ctl_clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - SDC
   * - Functional (func)
     - 0
     - ``clk`` 889 ps, ``ctl_clk`` 4.0 ns, asynchronous
     - ``lappet_mbp_func.sdc``
   * - Scan shift (shift)
     - 1
     - both 5.0 ns, in phase
     - ``lappet_mbp_shift.sdc``

In shift every SRAM's chip enable and the PHY's ``tx_valid`` are held low, so
shifting writes no memory and sends nothing on the lanes. ``scan_out`` is
gated by ``scan_en``. Only these two modes are constrained.

Keep-outs around the PHY
------------------------

The PHY (``u_phy``, 45 x 120 um) stands at the centre of the east edge,
0.128 um back from it. Its footprint runs from x = 460.288 to 505.288 um and
from y = 66.384 to 186.384 um.

- No cell is placed within 4 um of the PHY. A placement blockage covers the
  halo from x = 456.288 um to the east edge and from y = 62.384 to
  190.384 um.
- The PHY's view obstructs M1 to M7 over its whole footprint. The block adds
  its own routing obstructions on M1 to M6 over the footprint, 0.5 um clear of
  the west and east pin faces.
- The block's abstract obstructs every occupied layer over the whole block, so
  the chip routes nothing over it.

Lane nets at the east edge
--------------------------

The PHY stands 0.128 um (two M7 pitches) back from the die's east edge, so
that each lane net has a wire of its own in the block. Each of the nine
ports (``d2d_lane[7:0]`` and ``d2d_fclk``) is an M4 pin of 0.064 x 0.024 um
at the die edge, on the same track as its PHY pin, and the router joins the
two with a straight M4 wire across the gap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - PHY east face
     - x = 505.288 um (die edge at 505.416 um)
   * - Port shape
     - M4, x = 505.352 to 505.416 um, 0.024 um tall, centred on the PHY pin
   * - Lane wire
     - M4, x = 505.260 to 505.404 um (centre line), one wire a net
   * - Extracted wire
     - 2.6 ohm and 0.0096 fF a net
   * - Lane pin pitch
     - 2.016 um, from y = 118.332 um (``d2d_lane[0]``) to 134.460 um
       (``d2d_lane[7]``), with ``d2d_fclk`` at 126.396 um

The chip joins its lane wires to these ports at the east edge. The lanes
carry no timing arcs in the block (see PHY assumptions) and the block adds
nothing to them but the 0.144 um wire. The floorplan check holds the gap to
more than 0 and at most 0.128 um.

Supply and bump sites
---------------------

The block's supply is fed from bumps on M9, and the IR analysis assumes the
sites below. The chip is asked to provide them.

- Core: one VDD and one VSS bump in every 43.2 um cell of the die, the VSS
  bump half a cell above the VDD bump, each fed at three points 6 um apart
  on the M9 strap of its net beneath it.
- PHY: a field of ten 16 um bumps over the PHY, in two columns at x =
  470.288 and 495.288 um and five rows 21.6 um apart at y = 83.184, 104.784,
  126.384, 147.984 and 169.584 um. The nets alternate along both: the
  centre row has VDD in the west column and VSS in the east. Each bump feeds
  every M9 strap of its net under it at three points 6 um apart.
- Core bumps within 4 um of the PHY give way to the PHY's field.
- Small stores: in the 43.2 um cell that holds ``u_base_store`` or
  ``u_sequence_store``, the cell's VDD and VSS bumps keep their rows (VDD at
  y = 183.6 um, VSS at y = 205.2 um) and stand as near the store's centre as a
  21.6 um bump pitch to every other bump allows: both at x = 36.640 um over
  the base store, VDD at 398.480 um and VSS at 395.280 um by the sequence
  store. Each feeds every M9 strap of its net under it, including the M9
  straps over the store.

Each PHY supply pin (M7) has an M8 strap of its own net beside its centre
with a full V7 array at every crossing, and an M9 strap of its net above it
unless a core M9 strap of that net is close enough. About 56 mA flows through
the PHY's pins at 0.63 V, so the path from the bumps must stay near 0.2 ohm a
rail. Each 32x46 store draws about 7.4 mA through the M8 pair over it, so it
gets an M9 strap of each net over it (VSS at x = 35.080 and VDD at 38.880 um
over the base store, VDD at 391.480 um over the sequence store, where a core
VSS strap already stands). The point list is in the power section of the sign-off configuration,
written by ``scripts/bump_sites.tcl`` from the grid.

PHY assumptions for the PHY team to confirm
-------------------------------------------

The block's views of ``d2d_tx_phy`` are written by ``views/phy_views.py``
from the figures of the PHY team's data sheet that the requirements give.
Everything else in them is an assumption of ours, listed here with the
data-sheet figures for the PHY team to confirm.

.. list-table::
   :header-rows: 1

   * - Item
     - What the views assume
     - Source
   * - Footprint
     - 45 x 120 um at the centre of the block's east edge, set back 0.128 um
       from it for the lane wires
     - Data sheet
   * - West pins
     - On M4, 0.864 um apart (18 tracks of 0.048 um), centred on the face, in
       the order ``tx_data[0..63]``, ``tx_valid``, ``clk``, ``link_up``,
       ``tx_data[64..127]``, with ``clk`` at y = 60.012 um; every pin shape
       is 0.192 x 0.024 um at the face
     - Ours
   * - East pins
     - ``lane[0..3]``, ``fclk``, ``lane[4..7]`` on M4, 2.016 um apart around
       the centre, ``fclk`` at y = 60.012 um
     - Ours
   * - Supply pins
     - Six VDD and five VSS straps on M7, alternating, 0.544 um wide and
       4.992 um apart, from y = 1 to 119 um, fed from the block's M8 straps
     - M7 and the block grid from the data sheet, the straps ours
   * - Supply current
     - 35 mW constant at every corner, which is 55.6 mA at 0.63 V (SS). The
       Liberty carries no power, and the drop analysis adds the 35 mW
     - Draw from the data sheet, the spread over the straps ours
   * - Bumps over the PHY
     - Ten 16 um bumps in two columns over the PHY (see Supply and bump
       sites). With them the thirteenth run's analysis gives 1.60% VDD drop and
       1.80% VSS rise at the PHY, within its 2%. The analysis gives the PHY
       one value a net, so the drop along its straps is not seen
     - Ours, for the chip's bump plan
   * - Data timing
     - ``tx_data`` and ``tx_valid`` captured on the rising edge of ``clk``
       with 110 ps setup and 25 ps hold at the pins
     - Data sheet
   * - Clock latency
     - 140 ps from the ``clk`` pin to the capture flops, as the pin's
       clock-tree path
     - Data sheet
   * - ``link_up``
     - 180 ps from the rising edge of ``clk``, 20 ps output slew, at most
       80 fF load
     - Clock to output from the data sheet, the slew and load ours
   * - Corners
     - The same figures at SS, TT and FF, derated 10% each way in the block's
       SDC because the views have no corner of their own
     - Ours, as the data sheet gives one figure
   * - Pin loads
     - 0.8 fF on each data pin and on ``tx_valid``, 2.0 fF on ``clk``
     - Ours
   * - Lanes and ``fclk``
     - Analog outputs with no timing arcs, wired straight to the block's east
       ports
     - Ours
   * - Records before link-up
     - A word captured while the link is down is counted and dropped by the
       PHY and is never queued. The block sends no record while it sees
       ``link_up`` low, but the records launched in the two cycles after
       ``link_up`` falls reach the PHY with its link down
     - Drop and count from the data sheet, no queue ours
   * - ``link_up`` after reset
     - Low from power-up until the link is trained, and free of glitches,
       since the block samples it on every ``clk`` edge
     - Ours

Beyond the table, the views assume the following, which the data sheet does
not state:

- The PHY's internal clock latency does not scale with the corner. The
  block's tree shrinks at FF, so the lead at the pin changes with the corner
  (clock table above).
- The clock reaches the PHY's ``clk`` pin earlier than the 140 ps lead that
  its Liberty asks for. The tree sets the pin 140 ps ahead of the registers'
  mean at SS on placement estimates. On the thirteenth run's routed and
  extracted database it is 146.5 ps ahead at SS and 82.1 ps at FF (the flow's
  clock figures after the ECO), and the PHY's pins meet setup by 346.9 ps at
  SS and hold by 57.7 ps at FF (``make phy-slack``).
- The data sheet's 110 ps setup and 25 ps hold are taken against the PHY's
  internal clock, 140 ps after its ``clk`` pin, which is how its Liberty
  carries them. If they hold at the pin instead, the setup check passes 140 ps
  too much, and the block's PHY budget is 612 ps rather than the 752 ps that
  the timer uses.
- ``tx_valid`` low is an idle cycle that the PHY ignores, whatever
  ``tx_data`` holds.
- The PHY needs no reset from the block and no configuration through it.
