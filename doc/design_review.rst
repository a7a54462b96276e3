LAPPET-MBP design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. Each row gives the failing case, its
severity, the fix now in the plan or the reason for none, and the bench run or
flow run that covers it. Bench runs are named by their plusargs (the bench
section of design.json). Case files are in tests/cases.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two inserts on one half-row three to five cycles apart: the second
       event's image lacks the first change and overwrites it in the macro,
       so a later event ranks one level too shallow
     - high
     - Each event carries its half-row image from E2 to E8 with every later
       same-half-row change applied; the pending list keeps the newest image
     - run ``test=cases_a``, case r1_row_images
   * - R2
     - A clear zeroes a half-row and a pending image written afterwards
       restores stale bits, so a later bid ranks behind phantom levels
     - high
     - A clear writes its zeros only while no image is pending, so the last
       image of the slot always lands before them
     - run ``test=clear_race``
   * - R3
     - A base load clears a slot without telling the receiver, which then
       holds up to 20 levels
     - high
     - One clear record for every cleared slot, also after a core reset
     - case r3_clear_published; every core reset in run ``test=resets``
   * - R4
     - Base and sequence stores keep power-up or scan contents, giving random
       report sequences and parity faults
     - medium-high
     - The initial clear writes every word of both small stores with good
       parity; bases start not loaded
     - run ``test=resets`` (32 clear records numbered 0 after each reset);
       gate-level runs from random and all-ones starts
   * - R5
     - The eleventh level's parity is known only after the removal's write,
       so "book unchanged" cannot hold
     - medium-high
     - The removal applies and an error record replaces the new at 10
     - case r5_moved_parity
   * - R6
     - A removal leaves quantity behind after a dropped modify, and a later
       add publishes the stale sum
     - medium
     - A removal writes zeros and counts the leftover; an event on an empty
       level with a count delta that is not positive is an error
     - case r6_leftover
   * - R7
     - In scan shift the PHY's valid and the macros' enables come from
       shifting flops
     - medium
     - ``scan_en`` holds ``tx_valid`` and every chip enable low
     - run ``test=scan``
   * - R8
     - A fifth rank stage before E6 makes two earlier changes late, and the
       single correction picks the wrong level moving up to tenth
     - high
     - Spare stages go only after E8
     - case r8_late_change; run ``test=random``
   * - R9
     - Rank stage 1 with a row patch before the popcount needs about 850 ps
       with SLVT
     - high
     - Popcount the row as read; the E2 change adjusts the group count at E4
       and the selected words at E5
     - placed timing at SS on the rank stage endpoints (runs/)
   * - R10
     - The level-store write reaches the farthest bank 345 to 370 um away,
       past the budget
     - medium-high
     - Macros R0 and MY with pins toward the north band, SLVT, predicted
       parity, controller over the middle of the row; adder duplicated per
       half-row if still short
     - placed timing at SS on the E8 write endpoints of all 16 banks; SLVT
       share (runs/)
   * - R11
     - The status outputs' 372 ps cannot absorb the clock tree latency
     - none
     - No fault: port budgets count from the mean clock arrival, and the
       status registers sit beside their pins
     - post-tree timing of ``st_*`` at SS
   * - R12
     - The kit gives M8, M9 and V8 no resistance, so the flow's IR analysis
       stops or treats the mesh as ideal
     - medium
     - The flow sets the values that sign-off uses; IR figures are estimates
     - flow IR analysis against sign-off's ir figures
   * - R13
     - Every fakeram input has 50 ps of hold, about 600 inputs need hold
       buffers at FF
     - low
     - Room beside the macros for hold buffers
     - hold at FF after the clock tree
   * - R14
     - The plan said both that a core reset drops a control transfer and that
       it is held
     - medium
     - A transfer in flight at a core reset is issued again after the reset
       and only then acknowledged
     - run ``test=resets`` (core reset in each cycle of a transfer)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - During a clear, events of the slot every three cycles keep the
       sequence store busy, and a clear record read and written in the free
       cycles repeats a number that an event uses
     - high
     - The clear record is numbered from a holding register that follows
       every write of the slot's sequence while the record is placed
     - run ``test=clear_race`` (consecutive numbers across the clear record)
   * - S2
     - A base load in flight at a core reset is issued again and acknowledged
       while the initial clear still runs, which then erases it
     - high
     - Base loads and CLEAR commands wait, unacknowledged, until no clear
       runs
     - run ``test=resets`` (base write in flight at the core reset) and
       ``test=clear_race``
   * - S3
     - The asynchronous assertion of a reset reaches synchronous-reset flops
       in mid-cycle, so a request flop can set while the address flops reset,
       and a false write crosses into the core
     - high
     - Two plain registers after each reset synchronizer drive every
       synchronous reset, so the reset asserts on a clock edge
     - structure of ``reset_sync``; run ``test=resets`` (each reset in each
       cycle of a transfer)
   * - S4
     - Three inserts three cycles apart on one half-row: the third event's
       image lacks the first change, which is registered at its E2, so the
       bitmap loses an occupied level
     - high
     - Every same-half-row change registered from E2 to the event's own E8
       is applied to its image
     - case s4_three_inserts

Clock plan round
----------------

This round read the clock tree part of the plan and the flow's clock tree
script (``flow/cts.tcl``) against the requirements and the locked limits, with
the shift hold and ECO scripts where the plan refers to them. Its figures come
from the earlier runs named in each row. The fixes went into the flow after
release 1.0, and the ninth full run (runs/full_09.rst), which was not
released, covers them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tree is balanced once, on placement estimates, and no later stage
       balances it again. Skew grew after the tree in every recorded run (75
       to 104 ps at global route in cts_02, 58 to 174 ps after routing in
       full_02), and in full_03 the 97 event input registers ended on average
       62 ps before the mean at SS. Sign-off holds port registers to 44.45 ps
       (5% of 889 ps) at every corner, and the plan's 40 ps after routing has
       no step that delivers it
     - high
     - fixed: the global-route stage reads the clocks before the route, so
       the router takes the clock nets for clock nets (it had found none), and
       balances the leaves, SRAMs, PHY and ``ctl_clk`` root again on the
       routed estimate before timing repair. Every clock net above the
       leaves carries the ``clock_spacing`` rule. After the detailed route
       the ECO's skew stage takes a delay stage out in front of each leaf
       that launches with under 15 ps of setup at SS on extracted wires and
       captures with room, and adds no delay anywhere (runs/eco_01.rst: 17
       row leaves, flip-flop skew at SS 71.5 to 65.1 ps on the ninth run's
       database)
     - clock figures at every stage from the tree on (``STAGE.clock``);
       sign-off check clocks; runs/full_09.rst, runs/eco_01.rst
   * - C2
     - The wide-leaf pass takes the four tap buffers for leaf buffers, since
       they drive the clock gates directly. Where a quarter's gates lie more
       than 40 um apart, they are moved onto copies of the tap buffer placed
       at the gate clusters and fed from the arm net. Gated branches then
       start up to about 150 um of unbuffered wire from the arm, not at the
       tap, so the plan's equal arms hold only for the free branches, and
       wire delay that does not scale with the corner is matched by BUFx4
       stages at SS only
     - medium
     - fixed: only the tree builder's own buffers count as leaves, and the
       plan says how each branch input reaches the spine (nearest tap, then
       the latest spine level that meets the target)
     - the branch source table in the tree stage log; the clock cell counts
       in ``STAGE.clock``
   * - C3
     - The plan holds clock pins to 50 ps of slew at SS. The script reads
       slew only at the sinks of leaf buffers, once, on placement estimates.
       No later stage measures or repairs clock-pin slew, and no stage reads
       the TT corner where sign-off's 60 ps limit applies. Clock slew failed
       that limit in full_01 (136 ps on 37 pins) and full_03 (107 ps on 30
       pins), and neither record names the pins, so nothing shows that the
       new tree removes them
     - medium
     - fixed: ``flow/clock_figures.tcl`` reads the slew at every pin of the
       tree and at the register and macro clock pins at SS, TT and FF, naming
       the worst pin, after the tree, global route and the ECO
     - ``STAGE.clock``; sign-off check clocks (slew at TT)
   * - C4
     - The plan sets no insertion target, and the balancing delays every
       branch up to the latest one, so the mean stays near 500 ps at SS (508
       ps in full_03, and the plan's 18 BUFx4 stages on the ``ctl_clk`` root
       imply the same). About 300 ps of it lies below the tap, where a gated
       and a free branch share nothing, and the 5% early and late derates
       then take about 30 ps of setup from the path. Rank stage 1 (row
       register on the row gate, group counts on a free branch) is such a
       path and missed setup by 76 ps in full_03. In ``shift`` the two clocks
       share no clock path at all, so each crossing loses about 50 ps of hold
       at SS, and full_03 missed shift hold by 19.4 ps (``core_rdata`` to
       ``ctl_rdata``) with the roots balanced the same way
     - medium
     - fixed: the plan derives an insertion target from the spine, the late
       branches start from the centre or an arm before any branch is
       delayed, and late leaves are lifted one level
     - insertion delay in ``STAGE.clock``; setup at SS in the stage figures;
       runs/full_09.rst
   * - C5
     - The bitmap SRAMs are clocked about 25 ps early at SS, which is about
       15 ps at FF. The cts_02 trials record -37 to -62 ps of hold at FF on
       their inputs, so the 512 write pins still need hold delay. The stated
       reason is also reversed, because an early SRAM clock costs setup on
       the inputs (write data, address, enables) and gains it on the reads
     - low
     - fixed in the plan text: the lead costs setup on the inputs and gives
       it to the reads, and it only reduces the hold cells that the room
       beside the bitmap macros holds. The lead stays at 25 ps, and the hold
       repair covers the rest at FF (second round, K9)
     - hold at FF in the stage figures; sign-off check slack
   * - C6
     - The plan says the control port's 2 ns budgets leave room for about
       0.45 ns of ``ctl_clk`` root delay. Those budgets count from the
       ``ctl_clk`` registers' mean, so the delay never reaches them. Its real
       cost is the block's ``ctl_clk`` insertion delay of about 0.5 ns (534 ps
       at SS in full_03), which the chip must match at the control port, and
       the longer unshared clock path of the crossings in ``shift`` (C4)
     - low
     - fixed in the plan text; the global-route stage also delays the root
       again against the ``clk`` mean on the routed estimate
     - ``ctl_clk`` insertion delay in ``STAGE.clock``

Clock plan, second round
------------------------

This round read only the requirements and the plan with its changed clock
tree (the spine levels, leaf lifts, the clock rule, the balancing on the
routed estimate and the insertion target), before the first full run of the
new tree. The reviewer worked the cases by hand.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The PHY's Liberty carries the 140 ps as a clock-tree path, so the
       timer captures its data at the pin arrival plus 140 ps, at the
       registers' mean. If the data sheet's 110 and 25 ps refer to the clock
       at the pin, the check passes 140 ps too much on setup
     - high
     - none in this release: the reading of the data sheet is one of the PHY
       assumptions in the integration notes, for the PHY team to confirm
     - sign-off slack at the PHY pins; ``make phy-slack``
   * - K2
     - A lift moves a leaf to the net above its parent. Under a gate whose
       only leaf hangs on the gate, that net is the gate's input, and the
       leaf's registers would run ungated
     - high
     - not a fault of the script (a leaf is lifted only when its parent is a
       buffer of the tree builder, whose input is still below the gate); the
       plan now says so
     - sign-off checks equiv and gatesim on the final netlist
   * - K3
     - The PHY lead is made of delay stages and shrinks at FF, while the
       data sheet gives one figure, so the PHY's hold at FF could fail
     - medium
     - none: sign-off times the PHY pins at FF from its Liberty, and the hold
       repair covers what it finds
     - sign-off slack (hold at FF at the PHY pins); ``make phy-slack``
   * - K4
     - The budgets carry no clock OCV. Between two branches that share only
       the pin to the centre, about 275 ps a side is unshared, which costs
       about 28 ps of setup at SS with 5% derates
     - medium
     - none in the budgets: the flow times every path with the derates and
       CRPR, and lowering the insertion delay is the fix for the cost
     - sign-off slack (setup at SS)
   * - K5
     - In ``shift`` the two clocks share no path, and the ``ctl_clk`` root
       was set only at the tree, so routing moves it against ``clk``
     - medium
     - fixed: the global-route stage delays the root again against the
       ``clk`` mean; shift hold is repaired after the tree and in the ECO
     - sign-off slack (shift hold); ``ctl_clk`` insertion in ``STAGE.clock``
   * - K6
     - Nothing restores the balance after detailed routing. A leaf wire
       detoured from 80 to 120 um on M4 adds about 14 ps, the whole margin
       between the 30 ps aim and the 44.45 ps limit
     - medium
     - none: a balancing on extracted parasitics in the ECO cost 19 ps of
       setup in the sixth full run. The clock rule and the routed-estimate
       balance are there to keep the routed skew near the tree's
     - port register offsets in ``13_eco.clock``; sign-off check clocks
   * - K7
     - The centre's load grows as branches move onto it, so every branch
       below it comes later than the target it was chosen for
     - low
     - none: the balancing passes measure the branch means again after the
       moves and pad to the latest of them
     - branch table of the tree stage log
   * - K8
     - A lift moves a leaf by a whole level, so a leaf 12 ps late can end 30
       ps early and its parent's other leaves move too
     - low
     - none: lifts come before the two leaf passes, which delay a lifted
       leaf that came out early
     - register spread in the tree stage log and ``10_0_tree.clock``
   * - K9
     - The bitmap SRAMs' 25 ps lead is about 14 ps at FF and still costs its
       full 25 ps of setup at SS
     - low
     - none: the lead is kept and the hold repair covers the rest at FF
     - sign-off slack (hold at FF)
   * - K10
     - The plan holds register clock pins to 50 ps at SS, but unbuffered
       SRAM feed and branch wires of 80 to 100 um above the leaves are not
       bounded, and their slew can be 30 to 67 ps
     - low
     - none in the tree: ``STAGE.clock`` reads the slew at every pin of the
       tree at SS, TT and FF and names the worst pin
     - ``STAGE.clock``; sign-off check clocks

