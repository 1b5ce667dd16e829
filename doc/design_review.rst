Inverell-RJA Design Review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added cases 12 to 14, and a reading of the power plan
of release 1.3, from the requirements, the plan, release 1.2's RTL,
specification and power record, added cases 20 to 23. Each finding below
holds for the plan as first written. The table gives the failing case, its severity, the
fix now in the specification and the run that covers it.

1 Findings
----------

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With 37 entries queued, ``rst_fabric_n`` alone zeroes the write
       pointer, so the compute side sees 412 entries and dispatches stale
       observations; ``rst_core_n`` alone re-dispatches finished ones. The
       Gray pointer also jumps in several bits at once.
     - high
     - Each reset reaches the other domain through a synchronizer, and
       either reset holds both pointers, both pointer synchronizers, the
       dispatcher and both sides of the handshake. Compute-side accesses get
       ERROR during a compute reset (interface section 6).
     - Testbench runs ``reset_fabric`` and ``reset_core``
   * - 2
     - A two-stage synchronizer on HRESETn releases the slave two cycles
       after the bridge, so the first two transfers are answered by
       registers still in reset and are lost.
     - high
     - ``rst_fabric_n`` drives the fabric domain directly and is timed for
       recovery and removal. Only its copy into ``clk_core`` is synchronized.
     - Runs ``reset_fabric`` and ``reset_both`` (access in the first cycle
       after release); recovery and removal in sign-off timing
   * - 3
     - Cut after the compressor tree, multiplier stage 1 takes 7.4 to
       8.6 ns and stages 2 and 3 fall under the 60% floor.
     - high
     - One dependent step is cut into three stages by delay, each with a
       worst slow-corner path of 4.6 to 6.0 ns (specification section 3).
     - Stage report on the routed design; trial-synthesis timing
   * - 4
     - A Huber inlier has weight 1.0, which saturates to 0xFFFF, so with one
       shared flag almost every result is flagged.
     - high
     - The weight has its own flag, and 0xFFFF with that flag stands for 1.0
       (specification section 6.5).
     - Run ``formats`` (Huber and Cauchy inliers and outliers near the
       threshold, a saturating Jacobian)
   * - 5
     - At four multipliers the next observation's pose words overwrite the
       rotation that the current one still reads for its landmark block.
     - medium
     - Each operand field is kept in as many records as intervals pass from
       its fetch to its last read (specification section 3.4).
     - Run ``workload``, beat by beat against the model
   * - 6
     - Three multipliers per lane give at most 62.5 observations per 1,000
       cycles against the bar of 75.0.
     - medium
     - Trial synthesis chooses among 4, 5 and 6 multipliers.
     - Figure ``obs_per_kcycle`` of run ``workload``
   * - 7
     - In an overflowing burst the high beat of a refused entry can find
       space later and commit half an entry.
     - medium
     - Space is decided on the low beat only, and a high beat needs the held
       flag (interface section 3.2).
     - Run ``ahb`` (overflow inside a burst while the lanes drain)
   * - 8
     - With the output queue nearly full, both lanes finish in one cycle and
       each sees room for its own two beats.
     - medium
     - Both accept signals come from one count of free room, and lane 1
       yields on a tie.
     - Run ``backpressure``
   * - 9
     - One enable register drives about 80 clock gates across the lane.
     - medium
     - The enable register is replicated, one copy per multiplier and unit.
     - Fanout report on the routed design
   * - 10
     - The block-exponent stage and the table crossing are under 60% of the
       period.
     - medium
     - The exponent and the mantissas take one cycle each (about 5.0 ns
       each at the slow corner, since one cycle cannot hold both). The table
       crossing is the one stage with a written reason.
     - Stage report
   * - 11
     - The outline sized from the final area starts near 50% utilization.
     - medium
     - The outline follows from the synthesized netlist with scan
       flip-flops and the macros at 54%.
     - Floorplan check script; die area fixed at RTL freeze
   * - 12
     - An asynchronous assertion of either reset clears handshake state
       that drives a macro's write enable and address between clock edges,
       so another table word can be overwritten; the cleared dispatcher and
       the AHB response logic can go metastable.
     - high
     - The copy of each reset in the other domain asserts and releases
       synchronously. The table banks' control and address pins come from
       registers that the compute reset clears only at a clock edge, and
       every input of those registers changes at clock edges alone: the
       host port takes the compute reset through the edge-asserted copy and
       its hold through a two-stage synchronizer (interface section 6.1).
       The FIFO macros' read enable falls at the assertion, which the clear
       makes harmless.
     - Runs ``reset_fabric`` and ``reset_core`` (table contents checked
       after resets during table writes); ``make check-repair-table-reset``
       (white-box: the bank-port registers' inputs change only at
       ``clk_core`` edges while the compute reset is asserted at sub-cycle
       offsets before a host write's granting edge); sign-off crossing check
   * - 13
     - A compute reset between the two beats of an entry lets the high beat
       commit an entry with an old low half.
     - high
     - The held flag is cleared by either reset, and a high beat without it
       gets ERROR (interface section 3.2).
     - Run ``reset_core`` (a compute reset between the low and the high
       beat of one entry, and at every beat of a burst); the planted fault
       of a held flag that survives the reset
   * - 14
     - The plan left open whether ``rst_core_n`` clears the lanes and the
       output queue. Kept, random state at power-up sends invented results
       or holds room for ever.
     - medium
     - ``rst_core_n`` clears every lane, fetch, arbiter and queue control
       register and discards results in flight; ``rst_fabric_n`` alone keeps
       them (interface section 6.1).
     - Runs ``reset_core`` and ``reset_both`` from a random start

2 Checked and found sound
-------------------------

The macro areas and pin edges, the AHB and result pin counts against the edge
spans, the SRAM capture timing at the slow corner, the cross-block table read
within one cycle, the port budgets, the address map and table capacities, the
beat packing, the latency sum, the AHB feed rate and the bank sharing in steady
state were worked through and showed no fault.

3 Review of the release 1.2 change
----------------------------------

The clear sequence of release 1.2 (interface section 6.2) and its making as
an ECO were reviewed once more, from the requirements, the plan of the change
and release 1.1's RTL and documents. The reading looked for cases in which
the planned sequence still lets a stale pointer, a lost or repeated
observation or a hung port through, or in which the ECO cannot be signed off.
The first draft had a request from the fabric side alone, resets that dropped
the handshake levels, and spare cells. Findings 1 and 13 keep their cases
and their runs, and their fix is now the clear sequence. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - ``clk_fabric`` is gated while ``rst_core_n`` pulses for 1 us with
       entries queued (write pointer 40, read pointer 32). A copy of the
       compute reset taken on ``clk_fabric`` never falls, the fabric side
       never requests a clear, and the FIFO is never emptied.
     - high
     - Each reset pin sets a clear flag in its own domain asynchronously,
       held until the sequence takes it. The compute side's flag reaches the
       fabric side through a synchronizer and raises the request.
     - Run ``reset_clocks`` (``clk_fabric`` stopped across a compute reset
       in mid-traffic); the order lemmas and handshake invariant of the
       clear (``make check-clear-lemmas``). The proof of P1 and P2
       (``make check-clear-proof``) is undecided.
   * - 16
     - The request is high, the compute side has acknowledged and holds its
       synchronizer, and the write pointer is not yet cleared. ``clk_core``
       stops and ``rst_fabric_n`` pulses, dropping the request. The compute
       side then reads the low request as the end of the sequence and
       dispatches entries 0 to 36 against a read pointer of 0.
     - high
     - No reset lets the request fall toward idle: ``rst_fabric_n`` raises
       it and holds it up. The compute reset drops the acknowledge, but the
       compute side's flag holds it until it takes a request seen after its
       release. A reset in any phase runs the sequence again. A first form
       in which both resets together returned both levels to idle failed
       the proof, since one domain can see both resets while the other,
       its clock stopped, does not (Inverell-RJA Runs, release 1.2).
     - Run ``reset_clocks`` (a reset in each phase of the sequence with the
       other clock stopped); the order lemmas of the clear, which the first
       form breaks (``make check-clear-lemmas-case``)
   * - 17
     - A pose-table read waits for its bank when ``clk_core`` stops and
       ``rst_fabric_n`` pulses. After the restart the host writes
       ``CTRL.run``, the old read completes against the new request, the
       write ends OKAY and ``run`` stays 0.
     - high
     - The compute side holds its register and table port idle from the
       first edge of a sequence to its end, which cancels the compute half
       of the interrupted access.
     - Run ``reset_clocks`` (a table read waiting for its bank across a
       fabric reset with ``clk_core`` stopped, then register writes and
       reads)
   * - 18
     - A compute-register read waits with HREADYOUT low when
       ``rst_fabric_n`` falls. An ERROR for it could only land on the first
       transfer after the release.
     - medium
     - ERROR is given only to accesses that a compute reset interrupts. A
       transfer cut by a fabric reset is abandoned by the master, and the
       sequence cancels its compute half. Accesses that need the compute
       side get ERROR while ``FIFO_STAT`` bit 16 is 1 (interface section
       6.3).
     - Run ``reset_clocks`` (an access in the first cycle after each
       release, with each clock slow and stopped during the other's reset)
   * - 19
     - Spare cells with tied inputs across the strip serve no function, and
       their tie nets and the fill around them would be routed again
       everywhere.
     - medium
     - No spare cells. The ECO copies the changed cones into the routed
       database and places the new cells beside the reset control and the
       fabric logic.
     - The frozen check of the ECO's sign-off and its goals on cells
       added and nets routed again (Inverell-RJA Runs, release 1.2)
   * - 20
     - Multiplier m holds the last term of a chain in stage 3 and the next
       product in stage 2 when ``res_ready`` falls and the advance enable
       drops. Stage enables taken as stage 1's enable one and two cycles
       later are still high, so the accumulator takes the sum, the product
       register takes the next product and the value write is missed.
     - high
     - A used-and-live bit moves from stage 1 to stage 2 to stage 3 only on
       advancing edges, and each stage's gate opens on the current advance
       enable and its own stage's bit (specification section 3.3).
     - Runs ``backpressure`` and ``banks``; sign-off fault
       ``stage_enables_delayed``; ``make check-gating`` clause on stage
       registers in a stall
   * - 21
     - The host loads the cameras, sets ``run`` and pulses ``rst_core_n``.
       A camera field gate that opens during the reset loads the host
       port's last word (``0x00000001`` from the ``CTRL.run`` write) into
       all 24 fields, which the interface keeps across the compute reset.
     - high
     - Only gates whose registers all have a reset open during the compute
       reset. The camera fields and capture rows open on their load alone.
     - Runs ``reset_core`` and ``camera_write``; sign-off fault
       ``camera_gates_open_on_reset``; ``make check-gating`` clause on
       gates during the compute reset
   * - 22
     - Multiplier 0 ends a two-term chain of format S20 before a spare slot.
       With the selects held, the spare cycle's sum is the accumulator plus
       the held product, which saturates at 1.2 of the range although the
       chain fits, and the flag collector raises a Jacobian flag.
     - medium
     - The stage-3 flag select is 0 in an unused or not-live slot, and a
       select is held only where every consumer sits behind the same gate.
     - ``make check-flag-case`` (27 observations whose chains end near the
       saturation bound before a spare or foreign slot, against the model);
       ``make check-gating`` clause on the flag select
   * - 23
     - Summed from release 1.2's record, idle keeps the tree up to the
       gates, the gates, the slot counters, the ungated control registers
       and about 1.8 mW of decode registers, 15 to 16 mW against 15 mW.
     - medium
     - The decode registers stop while no live bit is set. The baseline's
       idle power is measured first and broken down, and the tree up to the
       gates is designed with idle power in view.
     - ``make power-idle`` on the baseline and on release 1.3 (Inverell-RJA
       Runs, release 1.3)
