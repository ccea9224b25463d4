Biyar-AMO design review
=======================

The slice plan was reviewed against the statement of work before any design
work. A second review of the revised plan found five more cases (DR-15 to
DR-19). A split of the issue multiplexer proposed after the RTL freeze was
reviewed the same way, against the statement of work and the changed plan
alone (DR-22 to DR-26), and so was the plan of register interface revision 2
as a metal-only ECO of release 1.2 (DR-27 to DR-31). Each finding below has a failing case worked through the plan, and the plan was
changed for every one that needed it. The covering column names the
testbench runs (``scripts/run_bench.sh``), protocol models (``model/``) and
flow runs (``runs/``) that show the fix. The result column gives what has run
and its outcome, and "planned" stands where nothing has run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 24 18 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - DR-1
     - A line's queue mixes kinds. Two CAS_WAITs on different words wait on
       each other, and a write that wakes only the head leaves the second one
       parked for ever. A release that hands the lock to a CAS_WAIT at the head
       leaves the lock held by nobody.
     - serious
     - One kind of waiter per line, the other kind is answered RETRY. A release
       hands the lock to the head of a lock queue, and a write retries every
       parked CAS_WAIT in arrival order.
     - queues model; testbench runs ``directed`` (CAS_WAITs on two words,
       each kind refused on the other's queue, in every bank), ``locks``,
       ``full``
     - The queues model and all three runs pass.
   * - DR-2
     - Two writes wake C1 and then C2, both fail, and putting each back at the
       head reverses their order. Leaving the woken entry unmarked lets a second
       write wake it again, so it runs and answers twice.
     - serious
     - A woken entry keeps its place, marked in flight, until its retry
       executes, and a write that finds an entry in flight adds no wake.
     - queues model; testbench run ``directed`` (two waiters failing on
       back-to-back writes, two writes during a pass)
     - The queues model and ``directed`` pass.
   * - DR-3
     - An acquire and the owner's release arrive in consecutive cycles. The
       release's wake reads the park store before the acquire's park is
       written, so the reissue carries stale contents and the acquire is never
       answered.
     - serious
     - Fixed latency for every operation, one issue per cycle, records in issue
       order. A park is written in its own record's cycle and its wake comes in
       a later record.
     - pipeline model; testbench run ``directed`` (acquire and release, and
       CAS_WAIT and write, back to back in every bank)
     - The pipeline model and ``directed`` pass, with every wake at 5 or 6
       cycles.
   * - DR-4
     - Three writes in consecutive cycles each wake a waiter of one bank. With
       one wake credit per bank the third is back 10 cycles after its write,
       over the bound of 8.
     - serious
     - A wake travels in the record of the operation that causes it, and a
       retried CAS_WAIT carries the next wake, so there is no wake queue. The
       round trip is 5 cycles, 6 when the spacing rule delays it.
     - wake assertion in the top RTL over every run; ``wake_cycles`` from
       every testbench run, 6 reached in ``directed`` (reissue held by the
       spacing rule)
     - The assertion held in all ten runs, and ``wake_cycles`` is at most 6.
   * - DR-5
     - Result queues in the ordering partition for same-line traffic need about
       12,400 scan flops, about 4,500 um2 against 2,500 um2 for all its cells.
     - serious
     - The fixed-latency discipline of DR-3 removes the queues. The partition
       selects the one valid record each cycle.
     - first synthesis (cells and flops per level); testbench run
       ``same_line``
     - ``amo_order`` has 7,110 cells and 1,904 flops in 1,022 um2.
       ``sameline_per_kcycle`` is 1,000.
   * - DR-6
     - A response port with a registered ready sees a stall a cycle late, so it
       overwrites, repeats or halves responses.
     - serious
     - The response port is valid only, as the statement of work gives the
       handshake to the request port alone. The fabric takes one response per
       cycle.
     - testbench run ``workload`` (every tag answered once, one response per
       cycle)
     - Passes, with ``retired_per_kcycle`` 1,000 and a latency of 7 cycles.
   * - DR-7
     - A reset of one clock domain alone puts the configuration handshake out of
       step, so the core loads reset values or performs a write whose AHB access
       ended with ERROR.
     - serious
     - Both ends of each handshake take both resets, each through its own
       domain's synchronizer. The core's copy of ``CTRL`` and the counters take
       the core reset only.
     - testbench runs ``ahb_reset`` (odd and even number of writes),
       ``core_reset`` (during a ``CTRL`` write); sign-off crossing check
     - Both runs pass. The crossing check is planned.
   * - DR-8
     - A core reset clears the line register while it holds a dirty line, and
       writes that were already answered are lost.
     - minor
     - The line register keeps its contents through a core reset and is
       written back at the start of the metadata sweep.
     - testbench run ``core_reset`` (writes, reset at four phases, read back)
     - Passes.
   * - DR-9
     - With all five partitions in one row, a far bank's 700 result wires must
       turn in a 12 um channel, 91% of the tracks before any strap or via.
     - serious
     - Banks in two columns around the ordering partition, every result edge
       facing it across a 12 um channel.
     - top global route (overflow, congestion map); floorplan check
     - Run 4 has an overflow of 672 and no area above 104% of what detailed
       routing can fill. The floorplan check passes.
   * - DR-10
     - Under full scan every flop is a 0.3645 um2 scan flop, and the bank's
       registers alone fill its planned cell area.
     - serious
     - Partitions sized from a register inventory at scan-flop area plus logic
       at 54%. Bank 196 x 92 um, ordering partition 90 x 194 um, outline about
       530 x 265 um.
     - first synthesis (area per level); placed utilization of each partition
     - The bank has 5,371 flops in 2,428 um2 of cells. The bank is placed at
       55.4% and the ordering partition at 57.0%.
   * - DR-11
     - With 360 ps of insertion delay on the ring's second stage, the path to
       ``ring_out`` appeared to need 614 ps against 560 ps.
     - serious as reported, resolved
     - Port budgets count from the mean clock arrival, so insertion delay
       cancels and the path needs about 254 ps. The top tree holds every top
       register within 5% of the period of the mean.
     - top sign-off timing of ``ring_out``; sign-off port skew
     - planned, as no clock tree has been built
   * - DR-12
     - A 64 um south strip at 60% use has 1,400 tracks for 1,400 wires before
       wakes, clock and repeater vias.
     - minor
     - With the floorplan of DR-9 the strip carries only the issue bus and the
       response drop, and ``u_request`` sits under the ordering partition.
     - top global route (congestion in the south strip)
     - The strip held 86% of the overflow at density 0.62. A density of 0.40
       and the response ports under their pins brought the total to 672.
       Detailed routing is planned.
   * - DR-13
     - The SRAMs' typical-only hold of 50 ps, with derate and uncertainty, needs
       about two buffers on every SRAM input at the fast corner, 6 to 8% more
       cells than budgeted.
     - minor
     - Counted in the area inventory of DR-10.
     - hold repair cell count at the first clock tree of each partition
     - planned, as no clock tree has been built
   * - DR-14
     - A hot lock has one more acquirer than ``WAITERS``. If that acquire held
       ``req_ready`` low, the owner's release queued behind it could never
       enter and the slice would deadlock.
     - decision
     - An attempt that would park in a full bank is answered RETRY and the
       request port keeps flowing.
     - testbench run ``full`` (64 parks in every bank, RETRY answers, the
       release behind them completes)
     - Passes in every bank.
   * - DR-15
     - An asynchronously asserted core reset can clear the registers that drive
       an SRAM's write enable and address in mid-cycle, so a write under way
       lands partly or at a wrong address. The kit's scan flop has no
       asynchronous reset either.
     - serious
     - Both edges of every reset are synchronized and every flop uses a
       synchronous reset, so SRAM write controls change only on timed edges.
     - four-state reset simulation (``make reset-xcheck``); testbench run
       ``core_reset``; sign-off crossing check
     - No control output is unknown after release in any of three release
       orders, and ``core_reset`` passes. The crossing check is planned.
   * - DR-16
     - In a retry pass C2 succeeds after C1 has failed. The pass goes on from
       C3, so C1 is not retried although C2's write may let it succeed, and it
       waits until some other write comes, perhaps never.
     - serious
     - A successful retry restarts the pass at the head of the remaining queue,
       which also covers any pending rescan.
     - queues model; testbench run ``directed`` (pass restart, compares 1, 2
       and 1 then a write of 1)
     - The queues model and ``directed`` pass.
   * - DR-17
     - During a hand-off the releasing owner sends a second release. It still
       matches the owner field, so it frees the lock or wakes the head again,
       and the lock is granted twice or is both free and granted.
     - serious
     - The owner field is cleared for the hand-off and the queue state becomes
       LOCKQ_HANDOFF. Any release during the hand-off is answered ERROR and
       wakes nothing.
     - queues model; testbench run ``locks`` (second release during a
       hand-off in every bank)
     - The queues model and ``locks`` pass.
   * - DR-18
     - A CAS_WAIT in the middle of its queue succeeds on retry. With next
       pointers only, its predecessor is unknown, so it cannot be unlinked in
       its execute cycle and the queue breaks or keeps an answered entry.
     - serious
     - The waiter table is doubly linked, with a previous pointer per entry
       (64 x 6 = 384 more flops per bank).
     - queues model; pipeline model; testbench run ``directed`` (entries 3,
       7 and 9 leave the middle and the tail); first synthesis flop count
     - Both models and ``directed`` pass. The bank has 5,371 flops against
       5,420 planned.
   * - DR-19
     - With ``hresetn`` released through a synchronizer, the slave leaves reset
       two ``hclk`` cycles after the bus does. A transfer in the first cycle
       after release is ignored while the master takes it as done.
     - serious
     - ``hresetn`` must be synchronous to ``hclk`` at both edges, and the
       ``hclk`` domain uses it directly as a synchronous reset, so the first
       address phase is captured.
     - testbench run ``ahb_reset`` (access in the first cycle); sign-off
       crossing check
     - Passes, and every run reads ``ID`` in the first cycle after
       ``hresetn``. The crossing check is planned.
   * - DR-20
     - An operation on the line of the bank's previous operation, issued two or
       more cycles after it, reads the SRAM. The previous result is still only
       in the line register, because a dirty line is written back only when the
       line changes, so the second operation reads a stale line.
     - serious
     - An operation takes the line register whenever the bank's previous
       operation was on the same line, however long ago, and only a change of
       line reads the SRAM. Found by the pipeline model before the bank RTL.
     - pipeline model (the rule that forwards only in the next cycle fails
       within 2,000 states); testbench run ``directed`` (gaps of 1 to 10
       cycles in every bank)
     - The pipeline model and ``directed`` pass.
   * - DR-21
     - At the first placement of the top, the reissue valid from the ordering
       partition drove the spacing check and a 677-bit select tree in the same
       cycle as the issue bus crossed the slice, 131 ps over the period.
     - serious
     - The ordering partition announces each reissue a cycle early from its
       record register, so every select and issue valid of ``u_request`` comes
       from a register. Port cycles are unchanged, and one hold register
       replaces the two-entry reissue queue, since a held reissue always issues
       at the next edge.
     - top placement; testbench (all runs, same figures); pipeline model and a
       proof of the request unit that the hold is never kept a second cycle
     - Top placement at +183.5 ps. All runs pass with latency 7 and wake 6.
   * - DR-22
     - After the freeze the issue bus was to be split into a west and an east
       copy. Between the two multiplexers the input buffer's payload still
       runs east and the reissue payload west, 1,344 nets across one cut, and
       each multiplexer takes one of them in at its edge, so the split moves
       the failing edge rather than removing it.
     - serious
     - The split was built and placed three ways, and every placement routed
       globally worse than the single multiplexer, so it was not kept. The
       request pins moved east of the reissue pins instead, so that the input
       buffer's payload no longer crosses the west column's outgoing bus.
     - three top trials of the split and the top with the moved pins, to
       global route (runs, Issue multiplexer split)
     - The split failed at global route in all three. With the moved pins the
       first pass left 9 gcell edges short (26 before) and the rerouting rounds
       none.
   * - DR-23
     - The plan's strip budget took the input buffer's payload as 620 bits. It
       is 669 bits, and both payloads across one cut need about 61 um of strip
       at 60% use of M4 and M6.
     - moderate
     - Figures corrected. The strip is judged by the router's congestion
       report and the nets across each cut.
     - top layout runs, congestion report and cut counts
     - Cut counts in the plan, section Request pins after the freeze.
   * - DR-24
     - The split plan's flip-flop counts (2,151 in the strip, 2,776 in
       ``u_request``) left out the second hold register.
     - minor
     - None needed, since the split was not kept. Synthesis of the split gave
       14,864 cells and 4,424 flip-flops against 12,125 and 3,747.
     - synthesis of the split RTL
     - Counted.
   * - DR-25
     - The two hold registers of the split do not hold the same value at
       power-up or after scan, and synthesis could merge two registers with the
       same inputs.
     - minor
     - None needed, since the split was not kept. In the split RTL assertions
       checked that the copies agree whenever the hold is valid, and synthesis
       kept both copies under their names.
     - testbench and sign-off function checks on the split RTL
     - All ten testbench runs passed, and the assertions fired on a broken
       copy.
   * - DR-26
     - The plan placed reissue pins up to x = 312 um, beyond the ordering
       partition's east edge.
     - minor
     - The text gives the pins (x = 254 to 308 um) and the old region
       (250 to 312 um) apart.
     - none needed
     - Corrected.
   * - DR-27
     - The ECO routes its changed nets with the router's incremental flow on
       the routed database. The router then reroutes whole nets and moves
       neighbours and clock trunks, so wires on M6 and M7 change and the
       change no longer costs masks up to M5 alone.
     - serious
     - The patch's nets are routed in a scratch design in which every other
       net is held as special wiring and M6 and M7 are closed around the
       change; a net that gains or loses a pin keeps its wiring and gets a
       branch; the routed wiring is spliced back.
     - At ``9b5e370``: ``[frozen]`` of the revision 2 sign-off with M6 to M9
       and V5 to V8 under ``layers``; ``make rev2-compare`` and its three
       cases. The revision 2 layout that ships is routed in full from its own
       netlist, so the case does not arise there.
     - At ``9b5e370``, M6 to M9 and V5 to V8 unchanged, the 43 touched nets
       alone rewired; the compare fails on each case (release 1.3 run record,
       Register interface revision 2: metal-only ECO of layout top 31).
   * - DR-28
     - A counter test written for revision 2 expects the counters to stop
       after ``hresetn`` alone, since ``CTRL`` then reads 1. Only the hclk
       copy is reset; the core's copy and the counters go on.
     - moderate
     - The interface states it (section Register interface revision 2), and
       the bench checks it.
     - testbench run ``ahb_reset`` of revision 2
     - Passes: ``CTRL`` reads 1, ``CTRL_CORE`` 3, and 300 more requests are
       counted.
   * - DR-29
     - The chain tracer follows scan inputs only, so it stops at the spare
       flip-flop, which joins chain 24 through an AO22 into its D pin, and the
       scan shift runs the base's chain.
     - serious
     - The tracer follows an AO22 whose other input of the pair is on the
       scan enable, through buffers, into a D pin.
     - At ``9b5e370``: ``make rev2-scan-shift`` and
       ``make rev2-scan-shift-cases``. On the layout that ships,
       ``error_seen`` is a scan flop that the flow stitches, and
       ``make rev2-scan-shift`` shifts every chain of revision 2's netlist.
     - At ``9b5e370``, chain 24 traced with 64 registers and every chain
       shifts; the shift fails against the base's chain report (release 1.3
       run record, Register interface revision 2: metal-only ECO of layout
       top 31).
   * - DR-30
     - The lock check runs inside the patched copy, whose ``tb/`` differs
       from the locked bench, so it fails or, with the copy's files locked,
       checks nothing.
     - moderate
     - Every sign-off run starts from the project's root, where ``tb/`` stays
       the locked bench, and the revision 2 configuration names the patched
       files in ``build/rev2``.
     - CI step ``bench-amo_slice_rev2`` and the whole revision 2 sign-off
     - ``lock``, ``design`` and ``bench`` pass.
   * - DR-31
     - ``record`` compares a configuration only with its own row, so the
       first recorded run of the ECO is judged against nothing and any drift
       from layout top 31 passes.
     - moderate
     - The revision 2 configuration of release 1.3 stated goals within 2% of
       layout top 31's recorded figures (2% of the period for a slack) and
       exact cell counts.
     - At ``9b5e370``: ``goals`` of the revision 2 sign-off. The layout that
       ships is no ECO of a recorded layout, and its sign-off holds the top's
       own limits and goals.
     - At ``9b5e370``, passes (release 1.3 run record, Register interface
       revision 2: metal-only ECO of layout top 31).
