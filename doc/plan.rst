Biyar-AMO slice plan
====================

The Biyar-AMO slice executes atomic operations and locks for one HBM channel of
the accelerator's fabric endpoint. It is the home of a 64 KB synchronization
region, 1,024 lines of 64 bytes, which four bank partitions share by the two
low bits of the line number. A bank executes one compare-and-swap, swap or
lock operation per 800 MHz cycle. Attempts that must wait are parked in one
ordering partition and reissued in arrival order when their line changes.
The slice is built in the ASAP7 kit as three levels: the top ``amo_slice``,
four instances of the hardened ``amo_bank`` and one of the hardened
``amo_order``. It holds about 113,000 placed cells and 26 SRAM macros
(statement of work, section Scope).

What the slice does at its ports, and the rules for the operations, locks and
waiters, are given in the Biyar-AMO slice interface. This document covers
how the slice is built. Every figure below that is not quoted from the
statement of work is an estimate and is marked as such, and the first
synthesis replaces it.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 48 18

   * - Instance
     - Module
     - Contents
     - Cells (estimate)
   * - ``u_bank0`` to ``u_bank3``
     - ``amo_bank``
     - input register, SRAM access, read data register, execute and line
       register, waiter table, result register
     - 20,000 each
   * - ``u_order``
     - ``amo_order``
     - record select and register, park store, response output register,
       reissue register
     - 18,000
   * - ``u_request``
     - ``amo_request``
     - input buffer, bank steering, spacing rule, reissue hold register,
       issue choice and multiplexer
     - 15,000 for the top units together
   * - ``u_ring``
     - ``amo_ring``
     - the write-data ring's two register stages
     -
   * - ``u_reset``
     - ``amo_reset``
     - reset synchronizers
     -
   * - ``u_ahb``
     - ``amo_ahb``
     - AHB-Lite slave, ``CTRL`` and its core copy, the handshakes
     -
   * - ``u_counters``
     - ``amo_counters``
     - the nine event counters
     -

The cell counts are those of the statement of work, section Scope. SRAMs,
clock gates and synchronizers sit behind the wrappers ``sram_256x128``,
``sram_256x32``, ``clock_gate`` and ``synchronizer``.


Pipeline
--------

Every operation takes a fixed number of cycles from issue to response, so
bank records arrive at the ordering partition in issue order, at most one per
cycle, and the ordering partition needs no queue or arbiter. Edge *k* loads
the register of cycle *k*.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Edge
     - Unit
     - Register loaded
   * - 0
     - ``u_request``
     - input buffer takes the accepted request
   * - 1
     - bank
     - input register (issued from ``u_request`` across the slice)
   * - 2
     - bank
     - SRAM address and enables sampled
   * - 3
     - bank
     - read data register
   * - 4
     - bank
     - execute register and line register (forwarding source)
   * - 5
     - bank
     - result register, which drives the ``rec_*`` outputs
   * - 6
     - ``u_order``
     - record register (one-hot select of the four bank records)
   * - 7
     - ``u_order``
     - response output register (``rsp_valid``); park store written or read
   * - 7
     - ``u_order``
     - valid, bank and line of the next reissue, for ``u_request``
   * - 8
     - ``u_order``
     - reissue register (park store read data)
   * - 9
     - bank
     - input register takes the reissue (10 if ``u_request`` must hold it)

An uncontended request thus answers 7 cycles after acceptance, against the
bound of 10, and a wake decided at edge 4 reissues at edge 9 or 10, 5 or 6
cycles against the bound of 8 (statement of work, section Requirements).

``u_request`` issues at most one operation per cycle over one payload bus
shared by the four banks, with a valid per bank. It keeps new requests in
acceptance order and applies the spacing rule. A bank may take an operation
unless it took one in the previous cycle on a different line. Reissues go
ahead of new requests. The ordering partition presents each reissue for one
cycle without back-pressure. ``u_request`` issues it at once if it can and
otherwise holds it for one cycle in a hold register, and issues no new
request while a reissue waits. The exact issue rules are in the interface
document, section Order and timing.

One hold register is enough. The time from an issue to the reissue it causes
is fixed, and two wakes in one bank on different lines come from operations
on different lines, which the spacing rule keeps at least two cycles apart.
Their reissues therefore arrive at least two cycles apart too, and a held
reissue can always issue at the next edge, because nothing else is issued to
its bank in between. An assertion in ``u_request`` checks that the register
never overflows, and the pipeline model checks that a held reissue always
issues at the next edge.

The per-bank valids and the select of the issue multiplexer come straight
from registers in ``u_request``, so only the payload passes logic on its way
across the slice. The choice between the arriving reissue, the held reissue
and the head of the input buffer is made one cycle ahead, from the state that
the next edge loads and from the operation issued at that edge. For this the
ordering partition announces each reissue one cycle early. At edge 7 it loads
``reissue_next_valid``, ``reissue_next_bank`` and ``reissue_next_line`` from
the record register. A wake record carries the line of the operation that
wakes, which is the line its waiter parked on. The select is registered in 32
copies, each of which steers about 21 bits of the payload.

Inside the bank, an operation on the same line as the bank's previous
operation takes its line from the line register, or from the execute register
by forwarding when the two follow each other, and does not read the SRAMs,
however many cycles lie between them. Nothing else executes in the bank in
between, so the line register still holds the previous operation's result. A
rule that forwarded only in the very next cycle would read a stale line after
a gap, because the dirty line is written back only when the line changes. The
pipeline model found this case. Any other operation reads the line's
four data SRAMs and its metadata SRAM at edge *I* + 1, where *I* is its
input-register edge. The line register holds the most recently executed line,
its metadata and a dirty bit. When an operation on another line executes at
*I* + 3, the old line, if dirty, has been written back at *I* + 2 from the
line register. The spacing rule keeps that edge free of reads, and a read of
a line always follows any earlier write-back of the same line. The
one-cycle loop from the execute register through the 64-bit compare and the
queue update back to the execute register is the bank's critical path
(statement of work, section Known risks).

A bank result is one record. It carries a response, a park (the whole attempt,
for the park store at slot {bank, entry}) or a wake (the slot to reissue),
and never a park and a wake together. A response can go with either. The
ordering partition writes a park at edge 7 of its own record and reads a wake
at edge 7 of a later record, so a slot is always written before it is read.


Line metadata and waiter table
------------------------------

Each line has a 32-bit metadata word in the bank's 256 x 32 SRAM.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [0]
     - lock
     - 1 while the lock is held or being handed off
   * - [16:1]
     - owner
     - the lock's owner, 0 during a hand-off
   * - [22:17]
     - head
     - waiter entry at the head of the queue
   * - [28:23]
     - tail
     - waiter entry at the tail
   * - [31:29]
     - qstate
     - queue state, below

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - qstate
     - Meaning
   * - 0
     - EMPTY
     - no waiters
   * - 1
     - LOCKQ
     - lock waiters, no hand-off
   * - 2
     - LOCKQ_HANDOFF
     - the lock is being handed to the head, which is in flight
   * - 3
     - CASQ
     - CAS_WAITs parked, no pass running
   * - 4
     - CASQ_PASS
     - a retry pass is running, with exactly one entry in flight
   * - 5
     - CASQ_RESCAN
     - a pass is running and a write has executed since it started, so a
       new pass starts at the head when this one ends

Codes 6 and 7 are unused. An all-zero word is a free lock with an empty
queue, which is what the reset sweep writes.

The waiter table is in flip-flops, ``WAITERS`` entries per bank (32 to 64, 64
planned). Each entry has a state (free, parked or in flight), a 6-bit next
pointer and a 6-bit previous pointer, so an entry can leave from the middle
of its queue in one execute cycle (DR-18). A find-first-free picks the entry
for a park. The bank executes the operations as follows, where a write is a
successful CAS or CAS_WAIT or any swap.

* New LOCK_ACQUIRE. Grant if lock is 0 and qstate is EMPTY. Otherwise park at
  the tail if qstate is EMPTY, LOCKQ or LOCKQ_HANDOFF and an entry is free
  (EMPTY becomes LOCKQ). Otherwise answer RETRY.
* LOCK_RELEASE. If lock is 1, qstate is not LOCKQ_HANDOFF and the owner
  matches, answer OK. With qstate LOCKQ, mark the head in flight, clear the
  owner, set LOCKQ_HANDOFF and wake the head. Otherwise clear lock and owner.
  Any other release is answered ERROR and changes nothing.
* Reissued LOCK_ACQUIRE (always the head, in LOCKQ_HANDOFF). Set the owner,
  unlink and free the entry, set LOCKQ if entries remain or EMPTY if not, and
  answer GRANTED.
* New CAS, CAS_WAIT or swap. On a write, CASQ wakes the head, marks it in
  flight and becomes CASQ_PASS, CASQ_PASS becomes CASQ_RESCAN, and other
  states are unchanged. A failed CAS answers CAS_FAIL. A failed CAS_WAIT parks
  at the tail if qstate is EMPTY or a CASQ state and an entry is free (EMPTY
  becomes CASQ), and otherwise answers RETRY.
* Reissued CAS_WAIT at entry *e*. On success, answer OK, unlink *e* through
  its previous and next pointers and free it. If entries remain, wake the
  head and set CASQ_PASS, otherwise set EMPTY. On failure, leave *e* parked
  in place. If *e* has a next entry, wake it. If *e* is the tail, CASQ_RESCAN
  wakes the head and becomes CASQ_PASS, and CASQ_PASS becomes CASQ.
* Invalid opcode. Answer ERROR and change nothing.


Memories
--------

All 26 macros are single-port, with one read or one write per cycle, and
have their pins on M4 along the west edge. Read data is valid only in the
cycle after a read, so it is registered or used in that cycle alone.

.. list-table::
   :header-rows: 1
   :widths: 34 8 20 16 22

   * - Use
     - Count
     - Macro
     - Size (um)
     - Power at full load
   * - bank line data, one 128-bit quarter of each line per macro
     - 16
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2.5 mW each
   * - bank line metadata
     - 4
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 0.8 mW each
   * - park store payload ({mask, cmp, data}, 640 bits per slot)
     - 5
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2.5 mW each
   * - park store slot metadata ({tag, word, line, op})
     - 1
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 0.8 mW each

Data macro *q* of a bank holds line bits [128\ *q* + 127 : 128\ *q*]. Park
store macro *q* holds bits [128\ *q* + 127 : 128\ *q*] of {mask, cmp, data},
and the 256 x 32 holds {3'b0, tag, word, line, op}. The macros have a typical
timing view only (clock to output 218 ps, setup and hold 50 ps), so their
paths carry a 10% derate and every timing figure that rests on them is an
estimate.


Floorplan
---------

The partitions are sized from a register inventory. Under full scan every
flip-flop becomes a scan flop of 0.3645 um2. Other cells are counted at
0.1 um2 on average, and utilization is the area of cells and macros over the
partition's area, as the placer reports it. Partitions start at 54%
(statement of work, section Requirements). All figures in this section are
estimates.

.. list-table:: Register inventory (estimate, ``WAITERS`` = 64)
   :header-rows: 1
   :widths: 60 20

   * - Bank register
     - Flip-flops
   * - input register
     - 677
   * - payload at edges *I* + 1 and *I* + 2
     - 1,354
   * - read data register (4 x 128 + 32)
     - 544
   * - line register (data, metadata, line, dirty)
     - 553
   * - execute record
     - 683
   * - result register
     - 683
   * - waiter table, 64 x (2 + 6 + 6)
     - 896
   * - sweep counter and control
     - 30
   * - total
     - 5,420

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Ordering partition register
     - Flip-flops
   * - record register
     - 685
   * - response output register
     - 531
   * - reissue register
     - 678
   * - slot held across the park store read, event strobes
     - 20
   * - early reissue valid, bank and line
     - 11
   * - total
     - 1,925

.. list-table:: Partition area (estimate)
   :header-rows: 1
   :widths: 50 25 25

   * -
     - Bank
     - Ordering partition
   * - flip-flops x 0.3645 um2
     - 1,976 um2
     - 702 um2
   * - other cells (planned count less flops) x 0.1 um2
     - 14,580, 1,458 um2
     - 16,075, 1,608 um2
   * - macros
     - 5,969 um2
     - 7,374 um2
   * - total placed area
     - 9,403 um2
     - 9,684 um2
   * - area at 54%
     - 17,413 um2
     - 17,933 um2
   * - drawn
     - 196 x 92 um (18,032 um2)
     - 90 x 194 um (17,460 um2)
   * - utilization as drawn
     - 52%
     - 55%

The planned cell counts are larger than a count from the functions would
suggest. The bank's byte merge, forwarding, compare, waiter logic and about
1,200 hold buffers on its SRAM inputs (DR-13) come to about 8,000 cells, and
the ordering partition's record select, control and hold buffers to about
4,000, since it holds no queues (DR-5). On those counts both partitions would
be near 48% as drawn. The floorplan keeps the larger figures until synthesis
settles them.

The bank is 92 um tall so that its 84 um data macros stand upright with 4 um
above and below. Its four data macros stand in two facing pairs with their
pins in shared channels, and the logic sits between them, the request pins on
the south edge and the result pins on the edge that faces the ordering
partition. The ordering partition's height matches the bank column.

The partitions stand in three columns. Banks 0 and 1 form the west column,
bank 0 to the north. Banks 2 and 3 form the east column, mirrored about the
y axis. The ordering partition is in the middle. Every bank's result pins face
the ordering partition across a 12 um plain channel, so all four records
reach it in one cycle, and a 12 um channel separates the two rows of banks.
The columns add up to 196 + 12 + 90 + 12 + 196 = 506 um.

A north band holds the ring, ``u_ahb``, ``u_counters`` and the clock entry.
The ring cannot cross the partitions, which own M1 to M6 and leave M7 to
vertical top wiring, so its 576 wires run west to east in the band on M4 and
M6. Those layers give 20.8 and 15.6 tracks per um, 21.9 wires per um at 60%
use, so the ring needs 26.3 um. The band is 30 um. Ring stage 1 stands at
about a third of the width and stage 2 at two thirds, each in a column of
576 flip-flops about 15 um wide placed by script.

A south strip holds ``u_request`` under the ordering partition, the issue bus
out to both columns and the response wires from the ordering partition's south
edge to the pins below it. The issue bus (677 payload bits and four valids)
runs both west and east on M4 and M6 and needs 681 / 21.9 = 31 um. Its
2,151 flip-flops (two input buffer entries, the reissue hold register, 96
select copies and the issue choice) need about 1,550 um2 at 54%, 17 um under
the 90 um width of the ordering partition. The strip is 40 um, which leaves
about 9 um for the pin rows and port registers along the south edge. The
south banks take the issue bus straight from the strip. The north banks take
it on M7 over the south banks, 681 wires on 73 um of the bank's width at 60%
use, down into the channel between the rows.

The rows add up to 30 + 196 + 40 = 266 um. A 2:1 outline on that height is
532 um wide, 26 um more than the columns need, which leaves about 12 um
between each bank column and the west or east edge. Rounded, the first
estimate of the outline is 530 x 265 um (0.14 mm2), long side south. The
first synthesis replaces these figures and the outline is fixed at RTL
freeze (statement of work, section Requirements).

.. list-table:: Pins (estimate)
   :header-rows: 1
   :widths: 20 15 65

   * - Edge
     - Pins
     - Placement
   * - north
     - 149
     - AHB, clocks, resets and scan, about the centre
   * - south
     - 1,220
     - request pins (689) east of the reissue pins (moved after the freeze,
       section Request pins after the freeze), response pins (531) under the
       ordering partition
   * - west
     - 576
     - ``ring_in`` within the north band, on M4 and M6
   * - east
     - 576
     - ``ring_out`` within the north band, on M4 and M6

The ring pins use about half of the M4 and M6 tracks over the band's height.
If that proves too dense, part of them can move down into the side margin and
reach the band on M5 and M7. On the partitions, each bank's 683 result pins
take 20% of the M4 and M6 tracks on its 92 um facing edge, and the ordering
partition's south edge carries the response and reissue buses, 1,220 pins on
M3 and M5, 28% of the tracks over 90 um.


Clocking
--------

``core_clk`` (800 MHz) and ``hclk`` (500 MHz) are asynchronous to each other,
and both run at 100 MHz in scan shift. ``core_clk`` enters at the north centre.
The top's tree runs along the north band and reaches each partition's clock
pin and the south strip over the partitions on M7. It is balanced to the
partitions' insertion delay, taken from their timing views, so that every top
register switches with the partitions' registers. Port registers then sit
within 5% of the period (62.5 ps) of the mean clock arrival, and the port
budgets, which count from that mean, need no allowance for insertion delay.
``hclk`` has a local tree in the north band, where all its registers are.

Every enabled register group of 16 bits or more, at every level, loads on a
gated clock behind ``clock_gate``, the kit's ICG cell, with the test enable on
``scan_en``. Smaller enabled groups keep a hold multiplexer, and the ring's
registers are never gated. The bank holds 10 gates, the ordering partition 4
and the top 14. ``make clock-gates`` fails when a level holds no clock gate or
a gate's test enable is not ``scan_en``.

.. list-table:: Clock gates of the ordering partition and the top
   :header-rows: 1
   :widths: 14 26 36 10 14

   * - Unit
     - Gate
     - Registers
     - Bits
     - Enable
   * - ``u_order``
     - ``u_record_gate``
     - record register
     - 681
     - ``select_valid``
   * - ``u_order``
     - ``u_response_gate``
     - response output register
     - 530
     - ``record_rsp``
   * - ``u_order``
     - ``u_wake_gate``
     - the wake's read state and the early reissue outputs
     - 18
     - ``record_wake``
   * - ``u_order``
     - ``u_reissue_gate``
     - reissue register
     - 677
     - ``read_pending``
   * - ``u_request``
     - ``u_hold_gate``
     - reissue hold register
     - 675
     - ``hold_enable``
   * - ``u_request``
     - ``u_head_gate``, ``u_spare_gate``
     - the input buffer's two entries
     - 671 each
     - their load conditions
   * - ``u_counters``
     - one for each of the nine counters
     - the counter
     - 32 each
     - its event, the clear or reset
   * - ``u_counters``
     - ``u_read_gate``
     - read data
     - 32
     - ``count_read_req``
   * - ``u_ahb``
     - ``u_read_gate``
     - core-domain read data
     - 32
     - ``read_load``

A root buffer at the clock port drives four taps of the top's tree: one among
the south strip's ungated registers, one among the north band's ungated
registers, which also feeds the partitions, one for the clock gates that
placement puts in the strip and one for those in the north band. The tree
builder builds a tree below each tap and below each gate's output. It does
not balance a gated branch against a free one, so two steps even them out
after it, each with delay cells ahead of the early members until they lie
within 10 ps of the latest one at the start: first the gates of each gate tap,
by the mean of the registers behind each, then the taps, each register
counted under the tap that its clock comes from. The first step is needed
because a few of the hold register's flip-flops stand in the north band, and
the tree below its gate came out 107 ps slower than the input buffer's. The
partitions are then balanced to the levels' mean.

Routing moves the partitions' clock pins' arrivals, so the repair of the
routed top balances the levels again on the extracted wires. It takes each
partition's mean insertion at the slew of its pin from the partition's
routed layout, and aims every level at the latest one. A partition later
than the top's own registers gets a larger driver at its pin; a driver that
the tree builder left over 20 um from the pin gives way to one beside it,
and the driver may take its input up to three levels higher in the tree.
Early partitions then get delay cells ahead of their pins. The nets that
this changes are timed on estimates, so where the extracted wires leave the
levels apart again, a second round balances them on those wires. On layout
top 29 every level's mean lies within 2.9 ps of the slice's, in the flow's
own timing at SS.

The crossings between the clocks are the reset synchronizers, the ``CTRL``
write handshake from ``hclk`` to the core, the read handshake for
``CTRL_CORE`` and the counters in the other direction, and the core-in-reset
and sweep flags into ``hclk``. A handshake is a toggle with held data, passed
through ``synchronizer``.


Resets
------

Every flip-flop has a synchronous reset or none, because the kit's scan flop
has no asynchronous reset and because SRAM write controls must change only on
timed edges (DR-15).

``core_rst_n`` is asynchronous at both edges. ``u_reset`` passes it through a
two-flop synchronizer on ``core_clk`` whose flops have no reset, and the
synchronized reset goes to the four banks, the ordering partition and the
core-domain top units as their ``core_rst_n``. ``hresetn`` must be
synchronous to ``hclk`` at both edges, and the ``hclk`` domain uses it
directly as a synchronous reset, so an AHB transfer in the first cycle after
its release is captured (DR-19). ``hresetn`` reaches the core domain through
a synchronizer, and the synchronized core reset reaches ``hclk`` through
another, as the core-in-reset flag. Both ends of each handshake take both
resets, each through its own domain's synchronizer, so a reset of one side
alone leaves the toggles in step (DR-7). The core's copy of ``CTRL`` and the
counters take the core reset only. The ring has no reset.

A core reset empties the pipeline, the input buffer and the hold register,
frees every waiter entry and drops the parked attempts. The bank's line
register keeps its data, line number and dirty bit through the reset, and its
line is written back at the start of the metadata sweep (DR-8). The sweep then
writes zero to the 256 metadata words of each bank, and ``sweep_busy`` holds
``req_ready`` low until every bank has finished. The interface document,
section Resets, gives what each reset does at the ports.


Scan
----

Every level has full scan. The flow swaps the flip-flops for scan flops after
the floorplan and stitches the chains by location after a first global
placement. In RTL the scan outputs are tied low. Each partition has
``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``, and the top brings them
out beside its own chains. No chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Top scan bits
     - Chains
     - Clock
     - Length (estimate)
   * - [3:0]
     - ``u_bank0``
     - ``core_clk``
     - 1,355
   * - [7:4]
     - ``u_bank1``
     - ``core_clk``
     - 1,355
   * - [11:8]
     - ``u_bank2``
     - ``core_clk``
     - 1,355
   * - [15:12]
     - ``u_bank3``
     - ``core_clk``
     - 1,355
   * - [19:16]
     - ``u_order``
     - ``core_clk``
     - 479
   * - [23:20]
     - top core domain (ring, ``u_request``, ``u_counters``, core side of ``u_ahb`` and ``u_reset``)
     - ``core_clk``
     - 1,080
   * - [24]
     - top ``hclk`` domain
     - ``hclk``
     - 130

By the same estimate, the top's core-domain chains hold about 4,310
flip-flops (ring 1,152,
``u_request`` 2,776, counters 330, the rest in the handshakes and
synchronizers). One load of the longest chain takes about 1,360 shift cycles,
14 us at 100 MHz. ``scan_en`` gets a buffer tree of its own, built over its
placed loads by count. Where a leaf's loads stand in two groups over 60 um
apart, the repair of the routed top gives the far group a copy of the leaf
buffer, fed from the nearest net of the tree: sign-off's timing of a long
resistive net gives about three times the flow's slew at its far pins, so
the wire's length decides there.


Power
-----

The partitions have M1 and M2 rails, M5 and M6 straps and their supply pins
on M6. The top joins those pins from M7 straps and from a spine of M7 straps
over the middle of each partition, and brings the supply to them on an M8 and
M9 mesh that the chip's bumps feed. Sign-off takes the bumps as its power
sources.

The static drop budget of 2.5% per rail (statement of work, section
Requirements) is shared out as 1.75% at the top and 0.75% inside each
partition, since the drops of the two levels add. At the nominal 0.7 V supply
that is 12.3 mV and 5.3 mV. ``scripts/ir_levels.py`` reads the sign-off runs
of the three levels, adds the top's drop at each partition instance to that
partition's own worst drop, and fails if either limit is passed.

Currents
~~~~~~~~

At full load the SRAMs take 10.8 mW in each bank and 13.3 mW in the ordering
partition, 56.5 mW in all. The power below is that of the sustained workload,
from the sign-off run of layout top 11 and the partitions' own runs.

.. list-table:: Supply current at 0.7 V
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Power
     - Current
     - Pin rows a net
   * - each bank (``u_bank0`` to ``u_bank3``)
     - 26.8 mW
     - 38.3 mA
     - 16 VDD, 17 VSS
   * - ordering partition (``u_order``)
     - 33.3 mW
     - 47.6 mA
     - 35
   * - the top's own cells
     - 28.2 mW
     - 40.3 mA
     -
   * - slice
     - 168.7 mW
     - 241 mA
     -

Sign-off draws the whole current of a partition at one point, the middle of
its M6 pin rows, and each row carries its share there along its own 0.288 um
of metal. In a bank that is about 2.4 mA a row. The top must therefore reach
the middle of the rows. How the current spreads inside a partition is judged
by the partition's own run, which feeds it over its pins.

Resistances
~~~~~~~~~~~

Sign-off sets 0.38 ohm a square on M6, 0.401 on M7 to M9, 8.2 ohm a cut on V6
and V7, and 6.3 on V8. The parts of the path from a bump to a partition's pin
row then have these resistances.

.. list-table:: Resistance of each part of the path (first grid in parentheses)
   :header-rows: 1
   :widths: 46 27 27

   * - Part
     - Shape
     - Resistance
   * - partition pin row on M6
     - 0.288 um wide
     - 1.32 ohm/um
   * - join of a pin row to an M7 strap (V6)
     - 21 cuts (6)
     - 0.39 ohm (1.37)
   * - M7 strap
     - 0.544 um wide
     - 0.74 ohm/um
   * - crossing of an M7 and an M8 strap (V7)
     - 182 cuts (147)
     - 0.045 ohm (0.056)
   * - M8 or M9 strap
     - 2.0 um wide (1.6)
     - 0.20 ohm/um (0.25)
   * - crossing of an M8 and an M9 strap (V8)
     - 306 cuts (196)
     - 0.021 ohm (0.032)
   * - M8 or M9 mesh of one net
     - a strap every 6 um (21.6)
     - 1.2 ohm a square (5.4)

Drop of the first grid
~~~~~~~~~~~~~~~~~~~~~~

The first grid had M7 straps of 0.544 um every 10.8 um, M8 and M9 straps of
1.6 um every 21.6 um, and joins of 6 cuts. Layout top 11 read 2.46% (17.2 mV)
on VDD and 2.36% on VSS at ``u_bank0``, with every M9 strap fed over its full
length. The share of each level was found by rerunning that analysis with the
levels made ideal one after the other, from M9 down.

.. list-table:: Drop at u_bank0 on VDD, first grid, layout top 11
   :header-rows: 1
   :widths: 60 20 20

   * - Level
     - Drop
     - Share
   * - M8 to M9 joins (V8)
     - 0.2 mV
     - 1%
   * - M8 straps
     - 2.9 mV
     - 17%
   * - M7 to M8 joins (V7)
     - 0.3 mV
     - 1%
   * - M7 straps
     - 3.8 mV
     - 22%
   * - M6 to M7 joins (V6)
     - 1.5 mV
     - 9%
   * - the bank's M6 pin rows
     - 8.5 mV
     - 49%
   * - total
     - 17.2 mV
     - 100%

Half the drop lay in the bank's own pin rows. The nearest joins stood 5.0 and
5.8 um from the middle of each row, which is 6.6 and 7.7 ohm of row, and the
rows next to an M8 strap carried up to 3.4 mA. The M7 straps carried the
current up to 10.8 um from the M8 straps, which were 21.6 um apart. The
sources were also kinder than the chip, which feeds M9 only under its bumps.

Top grid
~~~~~~~~

.. list-table:: Top grid
   :header-rows: 1
   :widths: 14 26 14 20 26

   * - Layer
     - Straps
     - Width
     - Pitch a net
     - Where
   * - M7
     - VDD and VSS pairs
     - 0.544 um
     - 10.8 um
     - the whole die, as before
   * - M7 spine
     - a VSS and a VDD strap 0.768 um apart
     - 0.544 um
     - one strap
     - over the middle of each partition's pins
   * - M8
     - VSS, then VDD 3 um further
     - 2.0 um
     - 6.0 um
     - the whole die
   * - M9
     - VSS, then VDD 3 um further
     - 2.0 um
     - 6.0 um
     - the whole die

The spine's two straps stand on either side of an M7 track 95.312 um from a
bank's west edge and 49.232 um from the ordering partition's, within 0.04 um
of the middle of their pins. Each pin row meets a strap of its own net
0.384 um from its middle, which is 0.51 ohm of row instead of 6.6 and 7.7.
A second pair of straps, 1.152 um from the middle, took only 0.07% off the
drop in the probe below for twice the width, and is left out. Every crossing
of a pin row with an M7 strap of its net is joined by 21 cuts at a pitch of
0.078 by 0.08 um, which keeps the deck's V6 spacing of 45 nm. A bank has 304
joins on VDD and 323 on VSS (the first grid had 288 and 306), and the
ordering partition 350 on each net.

M8 and M9 carry only supply at the top, so the strength is put there. At
2.0 um every 6 um each layer is 1.2 ohm a square for each net, 2.0 um being
the widest strap the deck allows, and an M8 strap of each net crosses the
spine within 3 um of every pin row. The M8 offset leaves a gap at the
partitions' south edge, so that no M7 strap of a partition reaches into the
south strip.

The regular M7 straps keep their pitch, and the strip's M7 is unchanged. The
spines (x = 103.3 to 104.6, 259.4 to 260.7 and 415.5 to 416.8 um) lie outside
the issue bus columns over the south banks (x = 110 to 200 and 320 to 410 um).
In layout top 11, 12 signal nets used M7 in the west spine's band over the
banks and 15 in the east one's, and none over the ordering partition.

Bumps
~~~~~

The chip feeds the slice from bumps 54 um apart on each rail, with 16 um
pads. VDD bumps stand at x = 49.95 + 54i and y = 29.628 + 54j um and VSS bumps
27 um further in both, so the nearest bumps of the two rails are 38.2 um
apart. Only bumps whose pad lies wholly on the slice are counted, 45 on VDD
and 40 on VSS. A pad is centred on a crossing of an M8 and an M9 strap of its
net and covers three M9 straps of its net over 16 um. Sign-off takes that
strap area as the source, as eight 2 um squares on each strap, listed under
``[power]`` in ``signoff/amo_slice.toml``. The package and the pads' own
resistance are left out. If the chip moves the bump array, you must move the
mesh offsets in ``flow/settings/amo_slice.tcl`` and the source points
together.

Expected drop
~~~~~~~~~~~~~

The figures below are an estimate from a probe of the power stage's grid, not
a sign-off result. The probe sets sign-off's resistances, the partitions'
power from their own runs, the powers of the top's cells of layout top 11 at
their places there, and the bumps above, and runs the same analysis. On the
first grid with every M9 strap fed it reads sign-off's 17.2 mV at
``u_bank0``. The own drops are those of the partitions' sign-off runs.

.. list-table:: Estimated drop in percent of 0.7 V
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Instance
     - VDD top
     - VDD own
     - VDD sum
     - VSS top
     - VSS own
     - VSS sum
   * - ``u_bank0``
     - 0.51
     - 0.21
     - 0.72
     - 0.88
     - 0.21
     - 1.09
   * - ``u_bank1``
     - 0.56
     - 0.21
     - 0.77
     - 0.91
     - 0.21
     - 1.11
   * - ``u_bank2``
     - 0.72
     - 0.21
     - 0.93
     - 0.75
     - 0.21
     - 0.95
   * - ``u_bank3``
     - 0.73
     - 0.21
     - 0.94
     - 0.77
     - 0.21
     - 0.97
   * - ``u_order``
     - 0.30
     - 0.41
     - 0.71
     - 0.56
     - 0.42
     - 0.98

The worst of the top's own cells is 0.52% on VDD and 0.73% on VSS, in the
south strip. The worst instance, ``u_bank1`` on VSS at 6.4 mV, splits into
1.5 mV on M9, 2.6 mV on M8 and its joins, 0.6 mV on M7 and its joins, 0.7 mV
in the V6 joins and 1.0 mV in the bank's pin rows. With the bump array moved
24 um in x and in y the worst is 0.93%. The estimate leaves about 0.8 points
of the top's 1.75% for what the final layout changes.


Timing
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 20 15 20

   * - Mode
     - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Case analysis
   * - func
     - ``core_clk``
     - 1.25 ns
     - 40 ps
     - 8 ps
     - ``scan_en`` = 0
   * - func
     - ``hclk``
     - 2.0 ns
     - 50 ps
     - 8 ps
     - ``scan_en`` = 0
   * - shift
     - ``core_clk``
     - 10 ns
     - 40 ps
     - 8 ps
     - ``scan_en`` = 1
   * - shift
     - ``hclk``
     - 10 ns
     - 50 ps
     - 8 ps
     - ``scan_en`` = 1

The two clocks are asynchronous in both modes. The port budgets are those of
the interface document, section Ports. In shift the scan ports have 2.0 ns
each way. The constraints carry these exceptions, each with its reason:
``core_rst_n`` is asynchronous, so its path to the first synchronizer stage is
not timed, and the held data of each handshake has a maximum delay of one
period of its destination clock, so that it settles before its toggle is
seen.

Setup is signed off at SS, 0.63 V and 100 C, and hold at SS and at FF
(0.77 V, 0 C), with a 5% on-chip variation derate, early and late, on cells
and nets. The SRAM macros carry 10% because their views are typical only.
SLVT cells stay at most 35% of the cells at every level. Most of them are
expected in the bank's compare loop, which is kept inside a small placed
region.

Every partition port is registered close to its pin. The partitions' port
budgets are derived from the top floorplan as one constraint set per
partition that holds at all four bank positions (statement of work, section
Deliverables). The starting split gives each partition about 300 ps inside
for a port and leaves the top the rest of the period for the wire across the
slice. This is an estimate and the derived budgets replace it.

The synchronized core reset must reach every core register of the slice
within one cycle. It is timed as an ordinary path and gets a buffer tree
from ``u_reset``.


Sizing
------

``WAITERS`` sets each bank's waiter entries within 32 to 64. It is chosen
from the first synthesis so that the bank comes nearest 20,000 cells and the
slice nearest 113,000. Every entry adds 14 flip-flops and its share of the
find-first-free and unlink logic, so the bank's size moves with it. No logic
is added to reach a size.

.. list-table:: Cell counts of the first synthesis (``WAITERS`` = 64)
   :header-rows: 1
   :widths: 30 18 22 15 15

   * - Level
     - Planned cells
     - Synthesized cells
     - Flip-flops
     - SLVT
   * - ``amo_bank`` (each)
     - 20,000
     - 15,401
     - 5,371
     - 6.3%
   * - ``amo_order``
     - 18,000
     - 7,110
     - 1,904
     - 9.7%
   * - ``amo_slice`` top cells
     - 15,000
     - 14,497
     - 4,310
     - 0.3%
   * - slice in all
     - 113,000
     - 83,211
     - 27,698
     -

The counts come from the first synthesis at the slow corner, with every
register kept and macros counted as cells (run record First synthesis). The
bank at the largest allowed value of ``WAITERS`` has 15,401 cells, so every
smaller value moves it further from 20,000 and the slice further from
113,000. ``WAITERS`` is therefore 64. The shortfall is not made up with added
logic. Layout adds the scan multiplexers, the clock trees, the port buffers
and the hold buffers on the SRAM inputs: the routed bank has 21,607 cells and
the routed ordering partition 15,215 (tap and fill cells left out), and the
top had 29,446 at global route, so the placed slice holds about 131,000
cells.

Floorplan as built
~~~~~~~~~~~~~~~~~~

The first layout replaced the estimates above. The bank is 190.656 x 89.280 um:
its height is set by the 84 um data macros standing upright, and its width by
area at 54% utilization. The ordering partition was first drawn 86.976 um wide,
exactly as tall as the bank column (190.080 um), but about 2,400 nets had to
cross the line between its two rows of macros over some 2,240 tracks, so it is
98.496 um wide. The channels are 11.52 um, the widest on the placement grid
within 12 um. The rows add up to 30.144 + 190.080 + 40.128 = 260.352 um (the
north band, the partitions and the south strip), and a 2:1 outline on that
height is 520.704 um wide. The columns take
2 x 190.656 + 98.496 + 2 x 11.520 = 502.848 um, which leaves 8.928 um at the
west and east edges. The outline is 520.704 x 260.352 um (0.1356 mm2).

.. list-table:: Sizes as built
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Width x height (um)
     - Utilization (core)
     - Run
   * - ``amo_bank``
     - 190.656 x 89.280
     - 57.1% routed
     - Bank partition to GDS
   * - ``amo_order``
     - 98.496 x 190.080
     - 51.3% routed
     - Ordering partition to GDS
   * - ``amo_slice``
     - 520.704 x 260.352
     - 67.7% at global route, as the flow reports it
     - Top to global route

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen as of commit ``cad4eeb``. From then on an RTL change needs a
reason from a report, a review or a failing test, and names it.

The layout runs had named three candidate changes. None was made, since the
runs that followed closed timing without them:

* a registered enable for the bank's input clock gate, whose enable comes from
  ``issue_valid`` through the port buffer alone. The gate reads 23 ps short
  at global route, and the rebuilt bank routes from there to +4.4 ps of setup
  in the flow (Bank partition to GDS, in the runs folder);
* a record select in the ordering partition that pairs the two north banks
  first, to cut the nets across the partition's middle. The wider partition
  (98.496 um) routes clean with +41.8 ps of setup;
* separate issue multiplexers for the west and the east bank column in
  ``u_request``. The multiplexer placed under the reissue pins met setup at
  global route (Top to GDS, in the runs folder). Its region's edge did not
  route clean, and the split was tried after the freeze and not kept (section
  Request pins after the freeze).

Request pins after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top with one multiplexer region under the ordering partition's reissue
pins (x = 250 to 312 um, the pins at 254 to 308 um) ended detailed routing
with 301 rule violations, 241 of them at x = 238 to 252 um, the region's west
edge. The routed wires show why. A vertical cut through the south strip
(y = 1.08 to 40.1 um) at x = 245 um is crossed horizontally by 1,848 nets
(760 of them on M2, 669 on M4 and 424 on M6, a few on two layers), against
1,438 at x = 230 um and 1,161 at x = 280 um. Two streams met at that edge in
opposite directions: the issue bus to the west column (675 bits, which repair
splits into a branch for each bank) left the region westwards, and the input
buffer's payload (669 bits) came in from the request pins, which all lay west
of the middle. The strip has 810 M4 tracks and 608 M6 tracks over that
height, and M4 carried 711 wires across x = 252 um.

Two cures were weighed. Separate multiplexers for the two columns, each under
its south bank's issue pins, take the bank branches out of the cut but still
send both payloads across the strip under the ordering partition, 669 + 675
= 1,344 nets, and each multiplexer takes one of them in at its edge. The
split was reviewed (design review, DR-22 to DR-26), built and placed three
ways, and every placement routed globally worse than the single multiplexer
(runs folder, Issue multiplexer split). The RTL was therefore left as frozen.

The request pins were moved instead, to the south edge east of the reissue
pins (x = 314 to 494 um). The input buffer then stands east of the
multiplexer, and its payload comes in across the east edge, which only the
branch to the south-east bank leaves, since the north-east bank's branch
turns up the channel at the ordering partition's edge. The west edge carries
the two west branches alone. The first pass of global routing with the
moved pins left 9 gcell edges short of tracks (26 before), its rerouting
rounds left none, and a first detailed routing left 62
faults, all on M6, V5 and V6 within 0.1 um of the south banks' issue pins.
Those pins are on M5 at a 0.144 um pitch. M6 is now kept out of a 1 um band
under the whole south edge of both south banks, so that every wire reaches
its pin on M5 from an M4 track and the branches to the north banks step up
to M7 below the band. The top then routed in detail with no fault (runs
folder, Issue multiplexer split and request pins).

The outline follows from the partitions at 54% utilization, the 11.52 um
channels (the widest on the placement grid within 12 um) and the top's bands:
**520.704 x 260.352 um**, a 2:1 rectangle with its long side south,
**135,566 um2** (0.1356 mm2). The partitions' sizes and the outline above
are the frozen floorplan.

Release 1.2 moved 5.952 um of height from the north band to the south strip,
which are now 24.192 um and 46.080 um, and the outline stayed. Once the top
no longer buffered every net into the partitions, its global routes still
crossed the strip east of the issue multiplexer with 1,460 nets at one cut
(x = 318 um), the request payload westwards and the issue bus eastwards, and
54 to 101 gcell edges there were short of tracks in five placements. With
the taller strip none was. The band is then below the 26.3 um that the
sizing above asks for the ring at 60% use of M4 and M6: the ring's 576 wires
take about three quarters of those tracks over the band's rows, and it routed
without a fault. The partitions stand 5.952 um higher, and the top's M6
straps and M8 mesh moved with them (Area, power and routing room of the top,
in the run folder).


Register interface revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2 of the register interface changes the AHB-Lite slave alone: the ID
reads 32'h414D_4F02, ``CTRL`` and its core copy reset to 1 so that the
counters count only once software enables them, and ``STATUS[2]`` holds a
sticky flag of every ERROR response (Biyar-AMO slice interface, section Register
interface revision 2). Revision 2 is the released function.

The frozen RTL and the locked testbench of revision 1 stay in ``rtl/`` and
``tb/``. Revision 2 lives as patches in ``eco/rev2`` (``rtl.patch`` and
``tb.patch``), which make applies to a copy. Its netlist is synthesized from
that copy with the top's options and laid out through the top's whole flow as
a layout variant of the top, with the same floorplan, settings and scripts, in
``build/amo_slice_rev2`` (``make layout-rev2``). Both tops, ``amo_slice``
(revision 1) and ``amo_slice_rev2``, are laid out and signed off. Revision 2
has its own sign-off configuration, ``signoff/amo_slice_rev2.toml``, with the
top's limits and no ``[frozen]`` table.

Release 1.3 made revision 2 as a metal-only ECO of layout top 31, wired from
the top's spare cells. Its patch (``eco/rev2/spares.txt``), its stages
(``flow/spare_patch.tcl``, ``flow/eco_route.tcl``, ``flow/eco_final.tcl``),
the scripts ``scripts/eco_def.py`` and ``scripts/eco_picture.py`` and their
cases stay in the tree but are not built. They run at commit ``9b5e370`` (tag
``v1.3``), and their run record describes that layout (Register interface
revision 2: metal-only ECO of layout top 31, in the runs folder).


Verification
------------

The park, wake and hand-off protocol is model-checked before the bank and
ordering RTL is written. One model covers the records and queues and one the
bank pipeline with its forwarding, line register and spacing rule. Their
findings, the decisions their writer had to make and what each model leaves
out are to be added here from the model runs. A reference model of the
operations drives the scoreboard of the self-checking top-level testbench,
which checks the interface document and prints the figures listed in its
section Figures. The design review table lists the testbench and flow runs
that cover each finding.
