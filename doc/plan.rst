LAPPET-MBP design plan
======================

LAPPET-MBP is the book-delta engine of the market-data publisher. It keeps the
aggregate book of 32 instrument slots in SRAM and turns each resolved level
event from the matching engine into zero, one or two market-by-price records
for the die-to-die transmit PHY. The chip carries eight copies. We build it as
one flat ASAP7 block, ``lappet_mbp``, with the core clock ``clk`` at 889 ps
(1.125 GHz) and the control clock ``ctl_clk`` at 4.0 ns.

The behaviour at the ports and registers is specified in the LAPPET-MBP
interface document. This plan covers the structure, the pipeline, the
floorplan, the clocks and the budgets.

Sizes
-----

We derive the main sizes from the requirements.

- Throughput: one event every three cycles of 889 ps is 374.95 M events/s.
  Nothing in the block stalls, so the event port has no ready.
- Level store: 32 slots x 2 sides x 512 ticks = 32,768 levels. A level needs
  26 bits of quantity, 12 bits of count and one parity bit, so sixteen
  2048 x 39 macros hold the store with no spare word. The bank is tick[3:0]
  and the word address is {slot, side, tick[8:4]}, so the levels of one row
  spread over all sixteen banks and the sweep can clear sixteen words a cycle.
- Bitmap: one 512-bit row per slot and side is 64 rows, held as two halves in
  two 64 x 256 macros (ticks 0 to 255 and 256 to 511).
- Bases and report sequences: 32 words each, in two 32 x 46 macros (32 data
  bits, a loaded flag for the base, one parity bit).
- Records: at most two per event, so the PHY port carries at most two words in
  every three cycles. The third cycle is free for clear records.
- Latency: 12 cycles from capture to launch of the first record, of the 16
  allowed. The four spare cycles may only go after E8 (see Pipeline).

The tick window TICKS is a parameter of the top, planned at 512. The
requirements accept 384 to 512 after trial synthesis, chosen to bring the cell
count nearest the estimate at the same throughput. The first estimate of
48,000 cells is corrected to 36,000 from the trial synthesis at the full
window (36,100 cells in sign-off's count of the third full run), and the
ceiling in the locked limits is twice that, 72,000 cells, because synthesis
settings alone move the count by half.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``ingress``
     - Input register at the west pins, parity, spacing, base store read, tick
       offset and window check, the event pipeline register
   * - Rank unit
     - ``rank_unit``
     - The two bitmap macros, the pending list of half-row images and the four
       rank stages
   * - Level store
     - ``level_store``
     - Sixteen banks, the 16:1 read mux, the quantity and count adders with
       range checks and predicted parity, the write fan-out
   * - Delta generator
     - ``delta_gen``
     - Record decisions, prices of moved levels, the sequence store, record
       assembly
   * - Output stage
     - ``phy_tx``
     - The crossing to the east, the output register beside the PHY, link-up
       handling
   * - Sweep
     - ``sweep``
     - Clears of one slot or all slots, base loads, the initial clear after a
       core reset, clear records
   * - Control
     - ``ctl_port``, ``ctl_sync``, ``reg_block``
     - The register port on ``ctl_clk``, the four-phase handshake into the
       core, the register map and counters
   * - Wrappers
     - ``level_ram``, ``bitmap_ram``, ``small_ram``, ``clock_gate``,
       ``sync_cell``, ``reset_sync``
     - Every SRAM, clock gate and synchronizer

Pipeline
--------

Edges are counted from E0, the edge at which the west input register captures
the event. A macro access at Ek means that the macro samples its inputs at
edge Ek.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - E0
     - Input register captures ``ev_valid`` and ``ev_data``
   * - E1
     - Parity and spacing registered. Base store read. Bitmap read of both
       halves of the event's row
   * - E2
     - Tick offset and window flag registered. 512-bit row registered, with
       every occupancy change registered at E1 or earlier merged in
   * - E3
     - Rank stage 1: sixteen 32-bit group popcounts of the row as read, and
       the masked count of the event's own group
   * - E4
     - Rank stage 2: the change registered at E2 applied as plus or minus one
       on its group count, prefix sums over the groups, uncorrected depth, the
       groups that hold the 9th to 12th levels
   * - E5
     - Rank stage 3: the 9th to 12th ticks selected inside their groups, with
       the E2 change patched into the selected group words
   * - E6
     - Rank stage 4: correction for the change that arrived too late to
       patch. Depth, tick10 and tick11 registered. Level store read of the
       event's level
   * - E7
     - Level word registered through the 16:1 mux. Level store read of tick11
   * - E8
     - Level store write of the new word, driven straight from the adder. New
       value, occupancy change and tick11's word registered. The event's
       half-row image enters the pending list. Sequence store read
   * - E9
     - Record kinds and fields registered
   * - E10
     - Sequence store write. Records registered with their report sequences
   * - E11
     - Records cross east
   * - E12
     - First record launched from the output register beside the PHY
   * - E13
     - Second record launched

Memory schedule
^^^^^^^^^^^^^^^

Every single-port macro is used by one event only within three consecutive
edges: the level store at E6, E7 and E8, the bitmap read at E1, the base store
at E1, and the sequence store at E8 and E10. With events at least three cycles
apart no two events meet on one macro port, whatever the spacing. The level
store's write at E8 lands one edge before the next event's read at E6 (its
E9), so back-to-back events on one level see each other's result from the
store itself.

Bitmap hazards
^^^^^^^^^^^^^^

A level's occupancy changes only when its count crosses zero, which is known
at E8. By then up to two later events have already read their rows. We
therefore merge each change into later events at the latest point that still
costs no extra stage:

- a change registered at E1 or earlier is merged into the row register at E2;
- a change registered at E2 (the event two before, at spacing 3 and 3) is
  applied to the group count at E4 and patched into the selected group words
  at E5;
- a change registered at E3, E4 or E5 (the previous event at spacing 3, 4 or
  5) is applied at E6 as a select among the 9th to 12th candidates and a plus
  or minus one on depth and count.

Only the previous event's change can be that late, so one correction is
enough. A rank stage added before E6 would make the changes of two earlier
events late and need a second correction with the 8th to 13th candidates. We
therefore add no stage before E6.

The bitmap macros have no write mask, so a write replaces a whole half-row.
Each event carries the image of its own half-row from E2 to E8. Every
same-half-row change registered from E2 to its own E8 is applied to that
image, and its own change at E8. The image then becomes the pending write of its half-row, which goes to the
macro in the first cycle that no E1 read uses. Events are at least three
cycles apart and an image is written within two cycles, so at most one image
is ever pending, and the pending list is one entry. An E1 read takes the
pending image of its half-row when there is one.

Clears
^^^^^^

A clear marks its slot as clearing at edge c. It waits until every event of
the slot captured before c has passed E8, and then writes empty words into the
level store (each bank in the cycles that events leave it free) and into the
slot's four half-rows. The bitmap zeros are written only while no image is
pending, so the last image of the slot is always written before them and can
never restore stale bits afterwards. It then sends one clear record for the slot.
The clear record needs a report sequence, and the sequence store is busy at
E8 and E10 of every event, so it is numbered from a holding register that
follows every write of the slot's sequence while the clear record is placed.

Only the level store can hold a clear back, and only in the cycles in which
events of other slots use its banks. A bank is busy in all three cycles of an
event only for a top-ten removal whose eleventh level lies in the same bank,
and removals are bounded by earlier inserts, so every clear ends.

Floorplan
---------

The macros set the floorplan. Their LEF areas are:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram7_2048x39
     - 16
     - 20.33 x 166.6
     - 54,192
   * - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - 3,112
   * - fakeram_32x46
     - 2
     - 6.08 x 11.2
     - 136
   * - d2d_tx_phy
     - 1
     - 45 x 120
     - 5,400
   * - Total
     -
     -
     - 62,840

With about 8,000 um2 of standard cells after scan, clock tree and repair, 53%
utilization needs a core of about 134,000 um2, a 2:1 rectangle of roughly
520 x 260 um. The outline is set from the measured cell area at RTL freeze.

- The sixteen level-store macros stand in one row along the south edge in
  eight face-to-face pairs (R0 and MY), so that each pair's pins share one
  channel. The row ends west of the PHY's halo, leaving about 20 um for the
  output stage.
- The north band, about 85 um tall, holds the logic in data-flow order from
  west to east: ingress and the base store beside the event pins, the two
  bitmap macros facing each other with the rank unit between them, the level
  store controller above the middle of the row, then the delta generator and
  the sequence store. The control port sits under its north pins.
- The PHY stands at the centre of the east edge, set back 0.128 um (two M7
  pitches) from the die edge, with a 4 um placement halo and no block routing
  on M1 to M7 over it. The gap takes a short M4 wire from each lane pin to its
  port, so every lane net has a routed and extracted wire.
- Event port, ``clk`` and ``rst_n`` are on the west edge within the north
  band. Control, scan and status pins are on the north edge, each status
  register beside its pin. The lane ports are on the east edge at the PHY's
  lane pins.

The level-store write (E7 to E8) is the binding path: the adder, range checks
and parity, then the fan-out to the farthest of sixteen banks. Facing the
macros' pin edges toward the north band and placing the controller over the
middle of the row keeps the farthest bank within about 170 um. If that is
still short, the E7 register and adder are duplicated, one copy over each half
of the row.

The read side works the other way round. Each facing pair of banks combines
its two read words in the channel between them, so each channel holds the
pair's 39 read gates and its two bank-select flops beside the read pins, at
the bottom of the channel. The OR tree across the row then starts from eight
pair words. The flow fixes those cells, the half-row update registers over the
middle of each half and the moved-word register over the middle of the row
before global placement, and releases them for legalization.

Every fakeram input needs 50 ps of hold, so room is left beside the macros for
hold buffers on about 600 inputs. The write pins and their hold buffers sit
higher in each channel than the read gates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 889 ps
     - Core, every macro, the PHY
   * - ``ctl_clk``
     - 4.0 ns
     - Control port only, asynchronous to ``clk``
   * - both, in ``shift``
     - 5.0 ns
     - Driven in phase by the tester, ``scan_en`` = 1

The two clocks meet only in the control handshake. The request and acknowledge
levels each pass a two-flop synchronizer, and the address, data and read data
are held stable around them, so these crossings are bounded by a maximum delay
of one core period and carry no hold check.

Clock tree
^^^^^^^^^^

The ``clk`` tree is built from the floorplan rather than left to the tree
builder, because the stock tree balanced the 23 gated branches against the
free registers only coarsely and left about 100 ps of skew at the tree and
170 ps after routing.

- Every register stands in the north band or at the foot of a level-store
  channel, between the ``clk`` pin on the west edge and the PHY. A spine of
  BUFx16f buffers runs from the pin along the band at the pin's height to the
  middle of the register span, about 80 um between buffers. From its centre a
  binary tree of equal arms reaches four taps, one in the middle of each
  quarter of the span, so every tap is the same wire and buffer count from the
  pin.
- Each tap drives one BUFx12f for the free registers of its quarter, and a
  trunk feed for the few registers at the foot of the level-store channels of
  its quarter, whose long wire down the channel then hangs on no tap. The
  gates stay where placement put them, beside their registers, and start on
  the nearest tap.
- The tree builder works only below the branches (``-clk_nets`` names the
  branch nets and ``ctl_clk``), with clusters of 20 registers at most 30 um
  across and a buffer at least every 40 um. A leaf wider than 40 um, or with
  more than 40 ps of slew at SS, is split into squares of 30 or 15 um, each
  square with its own copy of the leaf buffer at the same depth. Only the
  tree builder's own buffers count as leaves, so the spine and the feeds keep
  their structure.
- The spine is tapped at three levels, the centre, the arms and the taps.
  Once the local trees exist, every branch input (a gate, a free-register
  buffer, a channel feed) may move to any spine driver within 80 um of wire.
  The target is the earliest mean that the latest branch can reach, and each
  branch takes the latest level that still meets it, so the gates that stand
  between two taps, which were the latest branches, start from the centre or
  an arm.
- Each early branch then gets BUFx4 delay stages (about 24 ps each at SS)
  ahead of its input until its mean meets the target. Inside a branch, a leaf
  that is late by half a stage or more is lifted one level (its input moves
  to the net above its parent buffer), and an early one gets delay stages.
- Each SRAM gets a BUFx12 beside its clock pin, fed from the nearest tap
  through a BUFx12 of its own (and a repeater halfway where the pin is over
  100 um from the tap), so the SRAMs load no register leaf. Once the registers
  are balanced, each SRAM gets delay stages until it is clocked at the
  registers' mean at SS. The two bitmap SRAMs are clocked 25 ps ahead of the
  mean, so that their 512 write pins, which come straight from registers,
  need fewer hold cells at FF. The early clock costs setup on those inputs
  (write data, address, enables), which have slack to spare, and gives it to
  the reads.
- The PHY's Liberty carries its internal latency of 140 ps as the clock pin's
  clock-tree path, so the PHY's ``clk`` pin has a branch of its own: a BUFx12
  beside the pin, fed from the east tap, with delay stages until the pin is
  reached 140 ps before the registers' mean at SS. With the lower mean of
  the spine levels the pin, 150 um of wire beyond the east tap, comes only
  about 110 ps ahead at the tree (147 ps once routed), and a feed from the
  east arm came no earlier.
- Every net of both trees above the register leaves (spine, feeds, branch
  nets, gate outputs and the tree builder's upper levels) carries the
  ``clock_spacing`` rule, twice the default spacing on M4 to M7. Wider clock
  wires are not used, because the kit's width tables allow only odd multiples
  of the minimum width on M4 to M7 (rule M6.W.3 and its peers), and the next
  legal width (five tracks) would cost more routing than it saves.
- The clock nets are routed on M4 to M7. The global router takes a net for a
  clock net only where a defined clock reaches it, so the global-route stage
  reads the clocks before the route. The detailed router has no net priority,
  so the clock nets keep their balance through the rule's spacing and their
  guides rather than by being routed first.
- The tree is balanced again on the global-route estimate, before any
  timing repair: each leaf early against the time that 90% of the registers
  meet gets delay stages, the SRAMs and the PHY are brought back to their
  leads and the ``ctl_clk`` root to the ``clk`` mean, and the design is
  routed again whole. Leaves are lifted only at the tree, where the leaf
  passes that follow can delay a lifted leaf that came out early, and only
  below a buffer of the tree builder, so a lift never crosses a gate.
- After the detailed route the balance is corrected once more on extracted
  wires, by taking delay stages out and never adding any (the ECO's skew
  stage, flow/eco_skew.tcl). Where the registers below a delay stage launch
  a path with less than 15 ps of setup at SS and the paths they capture can
  give up the stage's delay, the stage goes and its loads move to its input
  net, at most one stage above any register and a leaf's own stage first.
  No leaf is moved to more than 20 ps before the registers' mean, so the
  register spread and the port offsets do not grow, and SRAM, PHY and port
  branches keep their leads. Hold that the move takes is repaired with the
  data paths in the ECO's shift and func sessions that follow.

The insertion target follows from the spine. The farthest tap is 396 um of
wire from the pin through six BUFx16f stages, which take 254 ps at SS on
placement estimates (about 0.64 ps per um with the stage delays). The centre
is reached at about 155 ps and the arms at about 215 ps. Below a tap, a gate
(30 ps) or a free-register buffer (18 ps), two or three levels of local tree
(35 to 45 ps each) and the leaf wire take 120 to 175 ps. The latest branch,
at its earliest level, is therefore reached at about 430 ps, and the target
for the tree is that figure with no branch padded above it. Routed wires add
30 to 45 ps on the global-route estimate (against the placement estimate in
every recorded run), so the mean at global route lands near 470 ps at SS.
The aim of 400 ps would need a spine about 70 ps faster than the 0.64 ps per
um above. In the ninth full run the mean was 457.6 ps after the tree, 497.5
ps on the global-route estimate and 424.5 ps once routed and extracted, so
the global-route estimate overstates the routed clock wires, and the balance
made on it does not hold after the detailed route (the flip-flops spread
over 36.9 ps on the estimate and 71.5 ps routed, runs/full_09.rst). On that
run's routed database the ECO's skew stage took 17 delay stages out in front
of late row leaves, and the spread fell to 65.1 ps with the mean at 422.3 ps
(runs/eco_01.rst, trial D).

The port budgets count from the mean arrival of all registers, so the port
registers need no target of their own once the whole tree is balanced: the
limit is 44.5 ps from the mean (5% of the period) at every corner. The tree
aims at 30 ps for the port registers at every corner and in both modes, with
a register skew of at most 40 ps at SS after routing. Clock pins are held to
50 ps of slew at SS, which leaves margin to the 60 ps limit at TT.

``ctl_clk`` reaches only the 96 registers of the control port and its
handshake. In ``shift`` the tester drives both clocks in phase, and every
path between the two domains is then timed, because the scan flops keep their
data-pin hold checks whatever the scan enable. The roots are balanced: the
``ctl_clk`` tree is delayed at its root, with 16 or 17 BUFx4 stages, until its
registers' mean meets that of ``clk`` at SS, first at the tree and again on
the global-route estimate. Keeping the chains per domain
with lockup latches would not remove those functional crossings from the
``shift`` timing, so it would still need the roots balanced or hold buffers on
every crossing. The cost of the balanced roots is the block's ``ctl_clk``
insertion delay of about 0.5 ns (505 ps at SS at global route in the ninth
full run), which the chip must match at the control
port (the port budgets count from the ``ctl_clk`` registers' mean, so they do
not move). Shift hold is repaired after the tree and again in the ECO stage on
extracted parasitics, because routing moves the two roots against each other
by about 26 ps.

The hold repair of the tree and global-route stages works against the skew of
the tree as it then stands, and pads each path with the four-stage hold
buffer HB4xp67. Once the routed tree is balanced, many of those paths keep
far more hold than they need: on the database of ECO trial D, 2,517 of the
2,677 hold buffers could go to a smaller size with the hold slack through
them at 16 ps or more at SS, TT and FF in both modes. The ECO's last stage
(flow/eco_trim.tcl) makes them smaller on the routed parasitics, which took
the standard-cell area down by 93.1 um2 (1.7%) in that trial. The stage also
slows the data path of any TT hold path under 16 ps by a threshold-voltage
step, since the ECO's repairs time SS and FF only, and keeps its result only
where area and routed wire do not grow and timing keeps its floors
(runs/eco_02.rst, trial F).

Resets
^^^^^^

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Two plain registers follow each synchronizer, and every other
register uses a synchronous reset from them. The reset therefore reaches every
register on one clock edge, and a falling reset never arrives at a register's
data input in mid-cycle. The minimum low times follow from that chain and from
the other domain's view of the reset (interface document, Resets).

Modes
^^^^^

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 889 ps, ``ctl_clk`` 4.0 ns
     - ``scan_en`` = 0
   * - ``shift``
     - both 5.0 ns
     - ``scan_en`` = 1

Full scan uses 16 chains balanced to one flip-flop and stitched by placement.
A lockup latch is inserted where a chain passes from one clock to the other,
and no chain ends on a synchronizer's first stage. ASAP7 scan flops have no
asynchronous reset, which is why the RTL uses synchronous resets outside the
reset synchronizers.

Budgets
-------

The estimates below are at SS (0.63 V, 100 C) with 5% OCV and 27 ps of setup
uncertainty. Port budgets count from the mean clock arrival at the registers,
as for an abutted neighbour on the same clock.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget (ps)
     - Derivation
   * - Level store write, E7 to E8
     - 821 SLVT, 962 LVT, of 889
     - Register, adders and range checks, parity, fan-out to the farthest
       bank, setup and uncertainty
   * - Level store read, E6 to E7
     - about 660
     - Macro 240, farthest bank, 16:1 mux, setup and uncertainty
   * - Rank stage 1
     - about 650 SLVT
     - 32-bit popcount of the row as read
   * - Base subtract and window check, E1 to E2
     - about 850 LVT
     - Macro output, 33-bit subtract, compare
   * - PHY data
     - 612 for register and wire
     - 889 - 140 early clock - 110 setup - 27 uncertainty
   * - Event input
     - 507 to the input register
     - 889 - 355 - 27
   * - Status output
     - 372 from the status register
     - 889 - 490 - 27
   * - Control port
     - 1,973
     - 4,000 - 2,000 - 27

A buffered M6 or M7 wire costs about 0.5 ps/um, so the 500 um crossing from
the west band to the PHY takes about 250 ps and gets a stage of its own (E11).

Power
-----

M1 and M2 carry the standard-cell rails. M8 and M9 carry the mesh, joined to
the rails by sparse M5 straps (10.8 um pitch) and via stacks, and to the
SRAMs' M4 pins. The two M5 straps of a pair stand 0.216 um apart (six M3
pitches), so that the M3 landings of both nets' stacks from M2 to M5 sit alike
on the M3 tracks: the track beside one end of a landing is too close for the
router to use, and a wire on the track beside the other end stands 27 nm from
it, where the design rule manual asks 25 nm between an edge of 36 nm or less
and the side of a wire. Each stack from M5 to M8 has at most eight rows of cuts, so its
M6 landing stays under the kit's 0.64 um limit on M6 width and every V7 keeps
its M7 enclosure. The SRAMs get M5 straps of their own over their M4 pins, every
1.35 um over the banks and bitmaps and eight pairs over each 32x46 store. The
two stores stand on an M8 strap pair, so their current reaches the mesh
directly. At sign-off activity each store draws about 4.7 mW (7.4 mA), all of
it through that pair, and the drop along the M9 straps from the nearest bumps
(up to 20 um away) put the stores at 3.41% in the fifth full run. Each store
therefore also gets a 1.6 um M9 strap of each net over it, unless a core
strap of that net already stands over the macro, kept 2.2 um from the other
net's straps like the PHY's, and the two core bumps of the 43.2 um cell that
holds the store stand as near the store's centre as a 21.6 um bump pitch
allows and feed every M9 strap of their net under them. M9 carries only the
supply, so the signal layers do not change. In the seventh full run the
stores fall to 13.9 mV VDD and 9.7 mV VSS, and the die's worst points are
logic cells at 2.24% VDD and 2.36% VSS (runs/full_07.rst). The PHY's M7 supply pins are fed from M8 straps of their own (2 um
wide) beside the pin centres, with a full V7 array at every crossing. About
56 mA flows through those pins, so the path from the bumps must stay near
0.2 ohm a rail. Each PHY supply pin therefore gets a 1.6 um M9 strap of its
own net above it, unless a core M9 strap of that net already stands close
enough, and the chip is asked for a field of ten 16 um bumps over the PHY, in
two columns 25 um apart and five rows 21.6 um apart with the nets
alternating. The core's bumps, one of each net in every 43.2 um cell, give
way within 4 um of the PHY. Signals use M1 to M7.

Where a strap ends within a cut's width of the far edge of a crossing strap,
pdngen still puts a via array on the sliver that the two share, with metal as
narrow as the overlap and cuts of full size that stand out of it. The grid
stage removes every supply via whose cuts do not lie inside its own metal on
both layers: at the PHY's west edge the core's VSS straps on M8 end 24 nm
inside the M9 strap there, and their six V8 arrays (84 cuts) are removed
(flow/pdn.tcl). Those straps still meet the M9 mesh at every other crossing,
and the grid's connectivity check passes after the removal.

.. list-table::
   :header-rows: 1

   * - Load
     - Count
     - Draw (mW)
   * - fakeram7_2048x39
     - 16
     - 96
   * - fakeram7_64x256
     - 2
     - 8
   * - fakeram_32x46
     - 2
     - 3
   * - d2d_tx_phy
     - 1
     - 35
   * - Total of the macros
     -
     - 142

The analysis is at SS. The limits are 3% of the supply on each rail
(18.9 mV at 0.63 V) and 2% at the PHY's supply pins (12.6 mV), which the PHY's
jitter budget assumes. The kit gives M8, M9 and V8 no resistance, so the flow
and sign-off both take 0.401 ohm a square for M8 and M9 and 6.3 ohm a cut for
V8. IR figures are estimates for that reason.

Layout rules beyond the deck
----------------------------

The kit has no sign-off deck. Sign-off runs the flow's KLayout deck on a
sample of the die's windows, and that deck drops the markers of the design
rule manual's spacing rules that depend on the lengths of the two facing
edges whenever a marker touches an edge of another length class, so a gap at
a line end is not seen on M1 to M3 (tip to side 25 nm, tip to tip 27 and
31 nm) or on M8 and M9 (43 and 46 nm beside edges under 80 nm). The
technology LEF does not give these rules to the router either. The project's
``layout-rules`` check (scripts/layout_rules.py) measures them over the whole
die of the signed GDS, together with the rule that every V1 to V8 cut lies
inside both its metals, and counts every gap that the design's metal makes;
gaps inside the kit's cells alone are listed and not counted. Three choices
of the layout follow from it:

- The M5 straps of a pair stand six M3 pitches apart (Power).
- Pin access, the detailed route and the ECO routes take
  ``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1`` (flow/settings.tcl),
  so that the router puts its V1 landings on the pins rather than beside
  them, where they would leave short edges a few nanometres from the cell's
  other M1.
- After the ECO's rounds, flow/pin_vias.py moves the V1 vias whose landing
  still makes such a gap. A V1 landing is 22 nm along the cell's height and
  an M2 track crosses an 18 nm pin bar that runs along the tracks 9 nm off
  the bar's middle, so a landing on such a bar stands 11 nm out of it. Where
  it stands into the notch of a C-shaped output pin (the AND4x1, AND5x1 and
  OR5x1 cells in the twelfth full run), it cuts the bar's edge into a piece of 36 nm or less, which
  faces the cell's other M1 18 nm away, where the manual asks 25 nm. The
  script finds these landings on the LEF views, and moves each via to the
  nearest place where its landing lies inside one rectangle of the pin: along
  its M2 track, or onto another track joined to the net's M3 by a new V2,
  or else along its track only as far into the pin as leaves no gap. A
  move is made only where the new metal touches no other net's metal and
  adds no gap on M1 to M3 under the manual's
  spacing rules (18 nm, the short-edge rules and 20 nm corner to corner) and
  keeps the V1 and V2 cut spacing (18 nm aligned, 27 nm corner to corner);
  a landing that cannot be moved so is listed in
  build/flow/13_eco_pin_vias.txt and left for ``layout-rules`` to count.

The check does not measure gaps to the pins of the SRAMs and the PHY, which
are black boxes with no metal in the GDS, nor the M4 to M7 tip rules of
adjacent tracks, which the deck codes and sign-off does not judge, nor the
corner-to-corner spacing (M1.S.6 to M3.S.6, 20 nm), which the deck codes and
sign-off's drc does not judge, because stock blocks break it too.
