LAPPET-MBP verification
=======================

The block is verified at its ports by one self-checking testbench
(``lappet_mbp_tb``) against two reference models written from the interface
specification. The Python model (model/mbp_model.py) generates the directed and
random cases in tests/cases with their expected records. The testbench holds a
SystemVerilog model of its own, fed on line, that predicts every record of every
event with its launch edge. The case runs compare the block with both models,
so the two models are also checked against each other.

Every record captured by the PHY model is compared on all 128 bits at its
exact launch edge (capture + 12 for the first record, + 13 for the second).
Clear records are checked by slot, by their order among the slot's records and
by report sequence, anywhere inside the clear's window. Counters, ERRORS,
STATUS and BASE reads are checked against the model.

Runs
----

The runs are the plusargs of the bench section of design.json. The figures
are from ``signoff run --only design,bench`` at commit 3cb5508; all
twelve runs together take about 4 s of simulation.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=cases_a``
     - Cases r1_row_images, s4_three_inserts, r3_clear_published,
       r5_moved_parity, r6_leftover, r8_late_change
   * - ``test=cases_b``
     - Cases errors, depth_sweep, link_toggle, random_few_rows
   * - ``test=random`` (four seeds)
     - Random adds, modifies, executes and deletes at spacings 3 to 6 (one
       run up to 9) on two slots and both sides, on ticks 100 to 140, across
       the two bitmap halves (236 to 276), at the top of the window (470 to
       511) and over the whole window
   * - ``test=clear_race``
     - Eight clears with a change of the cleared slot in each of the nine
       cycles before the clear and events of the slot every three cycles
       through it, a clear of all slots, commands waiting behind a running
       clear, repeated base writes
   * - ``test=resets``
     - Core reset alone in mid-traffic at its minimum length with an event
       and a base write right after it; control reset alone in mid-transfer;
       both together from a random state; the control reset over 12 cycles of
       a base write; the core reset over every second cycle of a base write
       and over a read of a loaded base; 32 clear records numbered 0 after
       every core reset
   * - ``test=link``
     - ``link_up`` toggling during traffic, also between the two records of
       one event
   * - ``test=errors``
     - Every error cause at least twice, MOVED_PARITY, leftover quantity,
       sequence parity (also through a clear record), spacing drops at
       spacings 1 and 2, W1C of every ERRORS bit, COUNTER_RESET, unmapped
       addresses, back-to-back transfers
   * - ``test=workload``
     - 3,000 events, one every three cycles, over all 32 slots and both sides;
       prints ``FIGURE mevents_per_s`` (374.95) and ``FIGURE latency_cycles``
       (12)
   * - ``test=scan``
     - ``scan_en`` raised in mid-traffic: no record while it is high, then
       both resets and normal operation

Each check of the bench was seen to fail once on a bad input: a flipped bit in
an expected record, a flipped bit in a case's expected data, a missing case
file and a doubled counter in the model.

Coverage and mutants
--------------------

``signoff run --only coverage`` gave 97.9% of lines and 97.4% of branches.
``signoff run --only mutants`` caught 26 of 30 mutants over all modules and 16
of 20 in control logic, which meets both bars. The survivors have no better
test yet. They are listed here as known weaknesses of the bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench does not see it
   * - ``ctl_port``: the quiet term ignores the core reset
     - A transfer started during a core reset completes correctly either way
       at the ports
   * - ``phy_tx``: output clock gate enable stuck at 1
     - The output register then reloads while ``tx_valid`` is low, and the PHY
       model records only valid words
   * - ``rank_unit``: one row bit (496) lost in the row merge
     - No run merges a change at that tick in that cycle
   * - ``rank_prefix``: a constant in the clamp
     - The clamped case is not reached with the books the runs build
   * - ``level_store``: the bank-busy term of the moved-level read
     - It only lengthens a clear, which the specification bounds loosely
   * - ``reg_block``: reset value of ``base_rd_valid``
     - A spurious base read after reset completes unseen
   * - ``delta_gen``: SEQUENCE_PARITY counted for an unused read
     - No run injects a sequence fault that way
   * - ``reg_block``: a state constant
     - Not yet analysed

Not covered
-----------

- The exact cycle of a counter increment against COUNTER_RESET, and of an
  ERRORS bit set against its W1C, is not timed at the ports; only value
  ranges are checked.
- SRAM writes during scan shift are not observable at the ports. The scan run
  checks that nothing is sent, and the reset X check and the wrappers' gating
  cover the rest.
- ``d2d_lane`` and ``d2d_fclk`` are not checked.
- Verilator is two-state, so X on ``tx_data`` is judged only by the four-state
  reset check (``make reset-xcheck``, Icarus on the synthesized netlist).
- Clear records dropped while the link is down are not placed by the bench.
- Gate-level runs (signoff's gatesim) have not run yet.
