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
