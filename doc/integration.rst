LAPPET-MBP integration notes
============================

LAPPET-MBP is delivered as one hard block, ``lappet_mbp``, with its GDS,
abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
(``make handoff``). The chip carries eight copies. This note lists what the
chip team needs beyond the interface specification.

Block views
-----------

- The die is a 2:1 rectangle, wide from west to east (see the design plan).
  The event port, ``clk`` and ``rst_n`` are on the west edge, control, scan
  and status on the north edge, and the PHY's lanes and forwarded clock on the
  east edge.
- Signals use M1 to M7. M8 and M9 carry the power mesh, and the block expects
  the chip to feed VDD and VSS at bump sites on M9 (below).
- The Liberty views are written one corner per session from an SDC without
  a driving cell, so that no corner's view takes another corner's delays.

Clocks and resets
-----------------

- ``clk`` drives the core, every SRAM and the PHY. ``ctl_clk`` drives only
  the control port. The two are asynchronous. Their only crossings are the
  control handshake's synchronizers and held fields.
- The PHY's internal clock latency (140 ps) is reached by building the block's
  tree to arrive at the PHY's ``clk`` pin 140 ps early. The chip must not
  balance the PHY's clock on its own. The data sheet gives one latency for
  every corner while the tree's own latency shrinks at FF, so the pin is
  reached 112 to 150 ps early at SS but only 35 to 77 ps early at FF (first
  back-end pass, runs/backend_first_pass.rst). The PHY team should confirm
  whether its internal latency also scales with the corner.
- Each reset has a minimum low time (interface specification, Resets), and
  both clocks must run while either reset is low.

Power
-----

- Static IR drop is analysed at SS with the macro draws of the requirements:
  6 mW per 2048x39, 4 mW per 64x256, 1.5 mW per 32x46 and 35 mW for the PHY.
- The analysis assumes one VDD and one VSS bump in each 43.2 um cell of the
  die, each feeding the M9 strap beneath it at three points 6 um apart. The
  block's drop limits (3% per rail, 2% at the PHY's supply pins) hold only with
  bumps at least this dense. In a hierarchy the IR-drop limit is shared between
  the levels, because their drops add, so the chip's own drop above the bumps
  must be budgeted separately.
- The kit gives M8, M9 and V8 no resistance. The analysis takes 0.401 ohm a
  square for M8 and M9 and 6.3 ohm a cut for V8, so IR figures are estimates.

PHY assumptions for the PHY team to confirm
-------------------------------------------

The block's views of ``d2d_tx_phy`` were written from the PHY team's data sheet
figures in the requirements. The following are assumptions of ours.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumption
   * - Footprint
     - 45 x 120 um, abutting the block's east edge at its centre
   * - West pins
     - On M4, 0.864 um apart, centred on the face, in the order
       ``tx_data[0..63]``, ``tx_valid``, ``clk`` (at 60.0 um), ``link_up``,
       ``tx_data[64..127]``; every pin shape 0.192 x 0.024 um
   * - East pins
     - ``lane[7:0]`` and ``fclk`` on M4, 2.016 um apart around the centre
   * - Supply
     - VDD and VSS as alternating M7 straps, 0.544 um wide and 4.992 um apart,
       from y = 1 to 119 um, fed from the block's M8 straps; 35 mW constant
   * - Obstruction
     - M1 to M7 over the whole footprint; the block keeps a 4 um placement
       halo round it
   * - Timing
     - ``tx_data`` and ``tx_valid`` setup 110 ps and hold 25 ps at the pins;
       140 ps internal clock latency on ``clk`` (its clock-tree path);
       ``link_up`` 180 ps clock to output; the same figures at SS, TT and FF
   * - Loads
     - 0.8 fF on each data pin, 2.0 fF on ``clk``; ``link_up`` drives at most
       80 fF with a 20 ps output slew
   * - Lanes and ``fclk``
     - No timing arcs; wired straight to the block's east ports
   * - Link-down behaviour
     - A word captured while the link is down is counted and dropped by the
       PHY; the block itself sends no record while it sees ``link_up`` low
