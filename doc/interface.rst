Biyar-AMO slice interface
=========================

The Biyar-AMO slice is the home of a 64 KB synchronization region in the
fabric endpoint. The region has 1,024 lines of 64 bytes, spread over four
banks by the two low bits of the line number. The slice executes
compare-and-swap, word and line swap, and lock acquire and release, one
operation per core clock cycle, and answers every operation on the response
port after a fixed number of cycles. A lock acquire that finds the lock held,
and a waiting compare-and-swap whose compare fails, are parked inside the
slice and retried in arrival order when their line changes. The HBM
controller's write-data ring passes through the slice, and configuration and
event counters are reached over an AHB-Lite slave port on the fabric clock.

Everything you can observe at the ports is specified here. The figures and
rules are the ones the testbench checks.


Ports
-----

Budgets are the external delays of the statement of work, section
Requirements. They are counted from the mean clock arrival at the slice's port
registers, so an input with a 450 ps budget arrives 450 ps after the launching
edge and the slice has the rest of the period, less uncertainty, to its first
register. Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and
every output to drive 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 20 27

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
   * - ``core_clk``
     - in
     - 1
     - north
     -
     - 1.25 ns period, 10 ns in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - none (synchronized inside)
   * - ``hclk``
     - in
     - 1
     - north
     -
     - 2.0 ns period, 10 ns in scan shift
   * - ``hresetn``
     - in
     - 1
     - north
     - ``hclk``
     - input 900 ps
   * - ``scan_en``
     - in
     - 1
     - north
     - both
     - input 2.0 ns in shift, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 25
     - north
     - [23:0] ``core_clk``, [24] ``hclk``
     - input 2.0 ns in shift
   * - ``scan_out``
     - out
     - 25
     - north
     - [23:0] ``core_clk``, [24] ``hclk``
     - output 2.0 ns in shift
   * - ``req_valid``
     - in
     - 1
     - south
     - ``core_clk``
     - input 450 ps
   * - ``req_ready``
     - out
     - 1
     - south
     - ``core_clk``
     - output 500 ps, driven from a register
   * - ``req_op``
     - in
     - 4
     - south
     - ``core_clk``
     - input 450 ps
   * - ``req_line``
     - in
     - 10
     - south
     - ``core_clk``
     - input 450 ps
   * - ``req_word``
     - in
     - 3
     - south
     - ``core_clk``
     - input 450 ps
   * - ``req_tag``
     - in
     - 14
     - south
     - ``core_clk``
     - input 450 ps
   * - ``req_owner``
     - in
     - 16
     - south
     - ``core_clk``
     - input 450 ps
   * - ``req_cmp``
     - in
     - 64
     - south
     - ``core_clk``
     - input 450 ps
   * - ``req_data``
     - in
     - 512
     - south
     - ``core_clk``
     - input 450 ps
   * - ``req_mask``
     - in
     - 64
     - south
     - ``core_clk``
     - input 450 ps
   * - ``rsp_valid``
     - out
     - 1
     - south
     - ``core_clk``
     - output 500 ps
   * - ``rsp_status``
     - out
     - 4
     - south
     - ``core_clk``
     - output 500 ps
   * - ``rsp_tag``
     - out
     - 14
     - south
     - ``core_clk``
     - output 500 ps
   * - ``rsp_data``
     - out
     - 512
     - south
     - ``core_clk``
     - output 500 ps
   * - ``ring_in``
     - in
     - 576
     - west
     - ``core_clk``
     - input 625 ps
   * - ``ring_out``
     - out
     - 576
     - east
     - ``core_clk``
     - output 650 ps
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hmastlock``, ``ahb_hready``
     - in
     - 1 each
     - north
     - ``hclk``
     - input 900 ps
   * - ``ahb_haddr``
     - in
     - 12
     - north
     - ``hclk``
     - input 900 ps
   * - ``ahb_htrans``
     - in
     - 2
     - north
     - ``hclk``
     - input 900 ps
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3 each
     - north
     - ``hclk``
     - input 900 ps
   * - ``ahb_hprot``
     - in
     - 4
     - north
     - ``hclk``
     - input 900 ps
   * - ``ahb_hwdata``
     - in
     - 32
     - north
     - ``hclk``
     - input 900 ps
   * - ``ahb_hreadyout``
     - out
     - 1
     - north
     - ``hclk``
     - output 900 ps
   * - ``ahb_hresp``
     - out
     - 1
     - north
     - ``hclk``
     - output 900 ps
   * - ``ahb_hrdata``
     - out
     - 32
     - north
     - ``hclk``
     - output 900 ps

The slice has 2,521 signal pins: 149 on the north edge, 1,220 on the south
edge and 576 on each of the west and east edges.

``core_clk`` runs at 800 MHz and ``hclk`` at 500 MHz. The two clocks are
asynchronous to each other, and both run at 100 MHz in scan shift. Every port
is sampled or launched on the rising edge of the clock given in the table.
``core_rst_n`` is asynchronous at both edges. ``hresetn`` must be synchronous
to ``hclk`` at both edges, which is the case when it comes from an ``hclk``
register in the fabric's reset controller.


Cycle counting
~~~~~~~~~~~~~~

All cycle counts in this document are rising edges of ``core_clk``. A request
is accepted at edge *a* when ``req_valid`` and ``req_ready`` are both high as
that edge samples them. The latency of an operation is counted from its
acceptance edge to the edge that launches its response, so an uncontended
operation accepted at edge *a* has ``rsp_valid`` high from edge *a* + 7 and
its latency is 7 cycles. Note that a testbench which samples both ports on
the same edges sees that response at edge *a* + 8. It must subtract one to
obtain the latency figure.


Request and response
--------------------

The request port is a valid/ready port. A request is transferred at every
rising edge at which ``req_valid`` and ``req_ready`` are both high, and the
payload is sampled only at that edge. You can drop ``req_valid`` or change
the payload while ``req_ready`` is low.

Accepted requests wait in a two-entry input buffer until they are issued to
their bank. ``req_ready`` comes from a register. It is high in a cycle if,
after the edge that starts the cycle, the input buffer holds at most one
request, the core's copy of ``CTRL.req_enable`` is 1 and the core is neither
in reset nor sweeping its metadata (see Resets). With nothing in the way, a
request offered every cycle is accepted every cycle. The request port never
waits for a waiter entry. An attempt that cannot park is answered with RETRY
instead, because the release that would free an entry may be queued behind
it.

The response port has no ready signal. The fabric must take one response in
every cycle in which ``rsp_valid`` is high, and the slice sends at most one
response per cycle. ``rsp_status``, ``rsp_tag`` and ``rsp_data`` are
meaningful only in those cycles. ``rsp_tag`` returns the request's
``req_tag``. The slice never interprets tags, so tags can be reused, but
two outstanding requests with one tag can then only be told apart by the
order of their answers.

Every accepted request gets exactly one response unless a core reset drops it.
A parked attempt gets its response when it is granted or when its compare
succeeds, which may be never if its line is never released or written.


Addressing
~~~~~~~~~~

``req_line[9:0]`` selects one of 1,024 lines. The bank is ``req_line[1:0]``
and the line within the bank is ``req_line[9:2]`` (256 lines per bank). A line
is 512 bits. Word *w* of a line, selected by ``req_word``, is bits
[64\ *w* + 63 : 64\ *w*], and byte *b* is bits [8\ *b* + 7 : 8\ *b*]. The same
bit positions apply to ``req_data``, ``req_mask`` and ``rsp_data``.


Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 8 16 28 18 30

   * - ``req_op``
     - Operation
     - Fields used
     - Status
     - ``rsp_data``
   * - 4'h1
     - CAS
     - ``req_word``, ``req_cmp``, ``req_data[63:0]``
     - OK, CAS_FAIL
     - old word in [63:0]
   * - 4'h2
     - CAS_WAIT
     - ``req_word``, ``req_cmp``, ``req_data[63:0]``
     - OK, RETRY
     - old word in [63:0] for OK, zero for RETRY
   * - 4'h3
     - SWAP_WORD
     - ``req_word``, ``req_data[63:0]``, ``req_mask[7:0]``
     - OK
     - old word in [63:0]
   * - 4'h4
     - SWAP_LINE
     - ``req_data``, ``req_mask``
     - OK
     - old line
   * - 4'h5
     - LOCK_ACQUIRE
     - ``req_owner``
     - GRANTED, RETRY
     - zero
   * - 4'h6
     - LOCK_RELEASE
     - ``req_owner``
     - OK, ERROR
     - zero
   * - any other, 4'h0 included
     - invalid
     - none
     - ERROR
     - zero

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``rsp_status``
     - Name
     - Meaning
   * - 4'h0
     - OK
     - the operation completed (a CAS or CAS_WAIT whose compare succeeded, a swap, a release)
   * - 4'h1
     - CAS_FAIL
     - a CAS whose compare failed, nothing written
   * - 4'h2
     - GRANTED
     - the lock now belongs to ``req_owner``
   * - 4'h3
     - RETRY
     - the attempt could not be parked and had no effect
   * - 4'h4
     - ERROR
     - an invalid opcode, or a release that does not match the lock, with no effect

Codes 4'h5 to 4'hF are never sent. The old word is the value the word held
just before the operation executed. Where a response carries it in [63:0],
bits [511:64] are zero. Fields not listed for an operation are ignored.

CAS compares word ``req_word`` with ``req_cmp``. If they are equal it writes
``req_data[63:0]`` to the word and answers OK, otherwise it writes nothing and
answers CAS_FAIL. A CAS_WAIT behaves like a CAS when its compare succeeds. When
it fails, the attempt is parked (see Waiting compare-and-swap) or answered
with RETRY, and never with CAS_FAIL. A successful CAS_WAIT returns the old
word, which equals ``req_cmp``.

SWAP_WORD writes byte *i* of the selected word from ``req_data[8i+7:8i]``
where ``req_mask[i]`` is 1, for *i* = 0 to 7, and ignores ``req_mask[63:8]``.
SWAP_LINE writes byte *b* of the line from ``req_data[8b+7:8b]`` where
``req_mask[b]`` is 1. Both swaps return the whole old word or line, the bytes
that were not written included. CAS and CAS_WAIT always compare and write the
full 64-bit word and ignore ``req_mask``.

A *write* of a line, in the rules below, is a CAS or CAS_WAIT whose compare
succeeds or any SWAP_WORD or SWAP_LINE. A swap with an all-zero mask is a
write, and so is a CAS that writes the value the word already held. Lock
operations are not writes.

The lock of a line and its data are independent. Lock operations never touch
the data, and data operations execute whether or not the lock is held.

The line data is not initialized by any reset. After power-up every line is
undefined until you write it, so a testbench should fill each line it uses
with a SWAP_LINE with a full mask first.


Locks
~~~~~

Every line has a lock with a 16-bit owner and one queue of parked attempts.
Owner values are arbitrary, 0 included. The rules for a LOCK_ACQUIRE with
owner *o*:

* If the lock is free and nothing is parked on the line, the lock is taken
  for *o* and the answer is GRANTED.
* Otherwise, if the line's queue is empty or holds lock waiters, and the bank
  has a free waiter entry, the attempt is parked at the tail of the queue and
  is answered only when it is granted.
* Otherwise (CAS_WAITs are parked on the line, or the bank's waiter entries are
  all in use) the answer is RETRY and nothing changes.

An acquire by the current owner is not recognized as such and parks like any
other. Note that a free lock cannot be taken while CAS_WAITs are parked on its
line, since the acquire is then answered RETRY.

A LOCK_RELEASE with owner *o* is accepted only if the lock is held, *o* is its
owner and no hand-off is running. The answer is then OK. If lock waiters are
parked, the lock is handed to the head of the queue, otherwise it becomes
free. Any other release is answered ERROR and changes nothing.

During a hand-off the lock stays held but has no owner. The head's attempt is
reissued and, when it executes, takes the lock, leaves the queue and is
answered GRANTED. Its response comes 8 or 9 cycles after the release's OK (see
Wake timing). While the hand-off runs, every LOCK_RELEASE is answered ERROR
and wakes nothing, whoever sends it, and every LOCK_ACQUIRE parks at the tail
(or gets RETRY if no entry is free). Lock waiters are granted strictly in
arrival order.


Waiting compare-and-swap
~~~~~~~~~~~~~~~~~~~~~~~~

A CAS_WAIT whose compare fails is parked at the tail of its line's queue if the
queue is empty or holds CAS_WAITs and the bank has a free waiter entry.
Otherwise it is answered RETRY. A parked CAS_WAIT sends no response until it
succeeds.

Parked CAS_WAITs are retried in passes over the queue. A write of the line
starts a pass at the head of the queue if no pass is running. Retries in a
pass run one at a time, in queue order, each 5 or 6 cycles after the operation
that woke it:

* A retry that fails keeps its place in the queue and sends nothing, and the
  next entry is retried. When the entry that failed is the last one, the pass
  ends, unless a write of the line executed while the pass ran. In that case
  a new pass starts at the head.
* A retry that succeeds writes the word, is answered OK with the old word and
  leaves the queue from whatever position it had. If entries remain, a new
  pass starts at the head of the remaining queue. This restart also covers
  any write that executed during the pass.
* A write during a pass does not start a second pass, and the attempt being
  retried sees that write, because its retry executes after it.

The pass follows the queue as it stands when each retry executes, so an
attempt that parks during a pass is retried by that pass. Every parked
CAS_WAIT is thus retried at least once after each write of its line that
executes after it parked. The example shows a queue of three attempts that
all compare word 0 of one line.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Operation executed
     - Queue afterwards (in flight marked \*)
     - Response
   * - write W1
     - C1\*, C2, C3
     - W1's own
   * - retry of C1, fails
     - C1, C2\*, C3
     - none
   * - write W2
     - C1, C2\*, C3 (new pass due)
     - W2's own
   * - retry of C2, succeeds
     - C1\*, C3 (pass restarts)
     - OK to C2
   * - retry of C1, fails
     - C1, C3\*
     - none
   * - retry of C3, fails
     - C1, C3 (pass ends)
     - none


Waiter entries and RETRY
~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has ``WAITERS`` waiter entries, shared by its 256 lines. ``WAITERS``
is 64. Sizing may set it anywhere from 32 to 64, and the value given here is
the one the testbench must use. An entry is in use from the attempt's park
until the retry that grants it or succeeds. A failed retry keeps its entry.

An attempt that would park is answered RETRY, with zero data and no effect,
when every entry of its bank is in use, or when its line's queue holds the
other kind of waiter (lock waiters for a CAS_WAIT, CAS_WAITs for a
LOCK_ACQUIRE). A RETRY is final, and you resend the request if you still want
it. An entry freed by a grant or success is free for every operation that
executes later, that is, for every operation whose response comes after the
GRANTED or OK that freed it. With an even load the slice answers RETRY once
4 × ``WAITERS`` attempts are parked.


Order and timing
----------------

Every operation executes in one cycle in its bank, and the result is exactly
that of executing the operations one at a time in execution order. Responses
leave in execution order. New requests execute in acceptance order, and
reissued attempts are merged in between them.

At each rising edge the slice issues at most one operation to the banks:

1. If a reissued attempt is pending, the oldest one is issued if its bank may
   take it. Otherwise nothing is issued at this edge.
2. If no reissue is pending, the oldest request in the input buffer is issued
   if its bank may take it. Otherwise nothing is issued at this edge. A
   request is never issued at the edge that accepts it.

A bank may take an operation at edge *t* unless it took one at edge *t* − 1 on
a different line. This is the spacing rule.

An operation issued at edge *I* executes at *I* + 3 and has its response
launched at *I* + 6. An uncontended request is issued at *a* + 1 and answered
at *a* + 7. A request held back by the spacing rule or by reissues is answered
later by the number of edges it waited, and nothing else about it changes.


Wake timing
~~~~~~~~~~~

When an operation that executes at edge *e* wakes a waiter (a release with
lock waiters, a write, or a retried CAS_WAIT), the waiter's attempt is
reissued to its bank at edge *e* + 5, or at *e* + 6 when the spacing rule or
another reissue delays it. This wake round trip is bounded by 8 cycles, and
an assertion in the RTL checks every wake against the bound. When both
operations have a response you can measure it at the ports. With the waking
operation answered at edge *r* and the woken one at edge *g*, the round trip
is *g* − *r* − 3, so *g* − *r* is 8 or 9. A failed retry has no response, and
the wakes it sends are visible only through the next response in the chain.

While a reissue is pending, no new request is issued, so the input buffer may
fill and ``req_ready`` may fall for a cycle or two.


Throughput
~~~~~~~~~~

The slice retires one operation per cycle when consecutive requests go to
different banks or to the same line. A bank that alternates between two lines
takes one operation every second cycle, and because requests issue in order,
the requests behind it wait as well.


Requests that meet
~~~~~~~~~~~~~~~~~~

The table gives the outcome wherever requests can meet on one line or on a
shared resource. Where it says that the order is free, the testbench must
accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Same line, back to back
     - Issued in consecutive cycles. The second operation sees the first one's
       result, and the responses come in consecutive cycles in acceptance
       order.
   * - Same bank, different lines, back to back
     - The second operation is issued one cycle later and answered at
       *a* + 8, and every request behind it waits one cycle too. Results and
       response order do not change, only latency and throughput.
   * - Different banks
     - Issued in acceptance order, one per cycle. The order between different
       lines has no effect on any result.
   * - LOCK_ACQUIRE, then the owner's LOCK_RELEASE in the next cycle
     - The acquire parks and the release hands the lock to it. The release
       gets OK and the acquire gets GRANTED 8 or 9 cycles later.
   * - CAS_WAIT, then in the next cycle a write that lets it succeed
     - The CAS_WAIT parks, the write is answered, and the retry succeeds and
       is answered OK 8 or 9 cycles after the write's response.
   * - Second LOCK_RELEASE during a hand-off
     - ERROR. Nothing changes and nothing is woken. The hand-off completes
       as before.
   * - LOCK_ACQUIRE during a hand-off
     - Parks at the tail behind the head being granted, or RETRY if no entry
       is free.
   * - Write during a CAS_WAIT retry pass
     - No retry is added at once. When the pass reaches the end of the queue
       it starts again at the head.
   * - Retried CAS_WAIT succeeds in the middle of the queue
     - OK to that attempt, which leaves the queue. The others keep their
       order, and the pass restarts at the head.
   * - New request and reissue on the same line
     - The reissue executes first. The new request sees its result.
   * - LOCK_ACQUIRE on a line with CAS_WAITs parked, or CAS_WAIT failing on a
       line with lock waiters
     - RETRY.
   * - Attempt that would park in a bank with every entry in use
     - RETRY. Operations that do not park are unaffected.
   * - Data operation on a line with lock waiters
     - Executes normally and wakes nobody.
   * - ``CTRL.req_enable`` cleared while requests arrive
     - ``req_ready`` is low by the time the AHB write completes, and requests
       accepted before then are executed and answered. The exact edge is
       free within the handshake.
   * - Counter clear, counter read or ``count_enable`` change during traffic
     - An event within a few cycles of the change may or may not be counted.
       The order is free. Read counters with the slice idle for exact values.
   * - Core reset during traffic
     - See Core reset alone. Which unanswered operations took effect is free
       within the rule given there.


Write-data ring
---------------

``ring_in`` passes through two register stages to ``ring_out``. A value that
``ring_in`` holds at edge *k* is on ``ring_out`` from edge *k* + 1, so a
testbench that samples both sees it at edge *k* + 2. The ring's 576 bits are
not interpreted. The stages have no reset and no clock gate, so the ring
keeps running through either reset. After power-up ``ring_out`` is undefined
until two values have passed.


AHB-Lite slave
--------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high at an ``hclk`` edge (NONSEQ or SEQ). IDLE and BUSY
transfers get a zero-wait OKAY. Whenever the slave has no data phase of its
own, it drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY. Bursts are taken
beat by beat, and ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are
ignored. Registers are 32 bits and word aligned at ``ahb_haddr[11:0]``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 16 40

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 32'h414D_4F01
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 32'h0000_0003
     - [0] ``req_enable``, [1] ``count_enable``
   * - 0x008
     - ``STATUS``
     - RO
     - live
     - [0] core in reset or sweeping, [1] write handshake busy
   * - 0x00C
     - ``CTRL_CORE``
     - RO, core
     - 32'h0000_0003
     - the core's copy of ``CTRL``
   * - 0x010
     - ``COUNT_CLEAR``
     - WO, core
     -
     - write 1 to bit 0 to clear all counters
   * - 0x100
     - ``REQUESTS``
     - RO, core
     - 0
     - requests accepted
   * - 0x104
     - ``RESPONSES``
     - RO, core
     - 0
     - responses sent
   * - 0x108
     - ``OK``
     - RO, core
     - 0
     - responses with status OK
   * - 0x10C
     - ``CAS_FAIL``
     - RO, core
     - 0
     - responses with status CAS_FAIL
   * - 0x110
     - ``GRANTED``
     - RO, core
     - 0
     - responses with status GRANTED
   * - 0x114
     - ``RETRY``
     - RO, core
     - 0
     - responses with status RETRY
   * - 0x118
     - ``ERROR``
     - RO, core
     - 0
     - responses with status ERROR
   * - 0x11C
     - ``PARKS``
     - RO, core
     - 0
     - attempts parked
   * - 0x120
     - ``WAKES``
     - RO, core
     - 0
     - waiters woken (reissues)

Bits not listed read 0 and are ignored on writes. ``STATUS`` reads 1 in bit 0
while the core is in reset or sweeping, as seen through the synchronizers.
It shows the live state and has no reset value of its own. Bit 1 is high
while a core-domain write runs, and can also read 1 within four ``hclk``
cycles after a core reset takes effect. A core-domain write holds the bus with
wait states, so outside that window a read of ``STATUS`` returns 0 in bit 1.

Registers marked *core* live in the core domain and are reached through a
handshake. ``ID``, ``STATUS``, reads of ``CTRL`` and reads of ``COUNT_CLEAR``
(which return 0) are local to ``hclk`` and have no wait states. A write of
``CTRL`` or ``COUNT_CLEAR`` and a read of ``CTRL_CORE`` or a counter insert wait
states until the handshake completes. That takes about four to eight ``hclk``
cycles at the functional clock frequencies, depending on the phase of the two
clocks, and never more than 16. A ``CTRL`` write updates both ``CTRL`` and the
core's copy when it completes with OKAY. Every write of ``COUNT_CLEAR`` runs
the handshake, and the counters are cleared only when bit 0 is 1.

These transfers have no effect and end with the two-cycle ERROR response,
with no wait states before it unless the access needs the handshake, and then
at most 16:

* an address that is not in the table
* ``ahb_hsize`` other than 2 (word), or ``ahb_haddr[1:0]`` not zero
* a write of a read-only register (``ID``, ``STATUS``, ``CTRL_CORE``, a counter)
* an access that needs the handshake while the core is in reset, as the
  synchronized core-in-reset flag shows

``ahb_hrdata`` is zero for writes and for errors.


Counters
~~~~~~~~

The nine counters are 32 bits wide, wrap at 2\ :sup:`32` and count only while
the core's copy of ``count_enable`` is 1. A write of 1 to ``COUNT_CLEAR``
bit 0 clears all of them at one core edge, whether counting is enabled or not.
A counter read returns the value at the core edge at which the handshake
request arrives.

``REQUESTS`` counts accepted requests, not reissues. ``RESPONSES`` counts the
cycles with ``rsp_valid`` high, and the five status counters split them by
``rsp_status``. ``PARKS`` counts attempts that were parked (a failed retry
that keeps its place is not counted again). ``WAKES`` counts reissued
attempts, so one parked CAS_WAIT can add several. When counting has been
enabled since the last clear or core reset and the slice is idle, these
relations hold (barring wrap):

* ``RESPONSES`` = ``OK`` + ``CAS_FAIL`` + ``GRANTED`` + ``RETRY`` + ``ERROR``
* ``REQUESTS`` − ``RESPONSES`` = the number of attempts parked now

The second relation also needs the slice to have been idle, with nothing
parked, at the last clear.


Resets
------

Every flip-flop in the slice uses a synchronous reset or none, so both clocks
must run while their resets are asserted. ``hclk`` may stop only while no AHB
transfer is in progress and neither reset is asserted. ``core_rst_n`` is
synchronized to ``core_clk`` at assertion and release. Its effect inside the
slice begins two or three edges after it falls and ends two or three edges
after it rises. ``hresetn`` acts directly, at the first ``hclk`` edge that
samples it low. Hold ``core_rst_n`` low for at least 8 ``core_clk`` cycles and
``hresetn`` for at least 4 ``hclk`` cycles, so that each reaches the other
domain's synchronizer. At power-up assert both, in either order, and release
them in either order.

Once reset has acted, the control outputs are known: ``req_ready`` and
``rsp_valid`` are low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY.
The payload outputs, ``scan_out`` and ``ring_out`` have no defined reset
value.

After the core reset is released, each bank clears the lock, owner and queue
of its 256 lines, one line per cycle. ``req_ready`` stays low until every bank
has ended this sweep, at least 256 and at most 261 cycles after the release.
A testbench must wait for ``req_ready`` and not count cycles.


Core reset alone
~~~~~~~~~~~~~~~~

``req_ready`` and ``rsp_valid`` are low from at most the fourth edge after
``core_rst_n`` falls until the sweep ends. Every request accepted after
``core_rst_n`` falls is dropped. Responses launched before the reset takes
effect are correct and complete, and no other response is sent for the
requests accepted before the reset.

Dropped: every accepted request that has not been answered, every parked
attempt (none of them is ever answered), the input buffer and every pending
reissue.

Cleared: all locks are free and all queues empty, every waiter entry is free,
the core's copy of ``CTRL`` returns to 3 (1 in revision 2) and the counters to 0.

Kept: the data of all 1,024 lines, including every write that was answered.
An unanswered operation may or may not have taken effect, but those that did
form a prefix of the unanswered ones in execution order, and each took effect
in full. The ``hclk`` side keeps ``CTRL``, so if ``CTRL`` holds a value other
than 3 you must write it again after the reset to bring the core's copy back
in step. The ring keeps running.

The AHB port keeps working. ``STATUS`` bit 0 reads 1 from at most 2
``core_clk`` and 4 ``hclk`` cycles after the reset takes effect until the
sweep ends, and 0 from at most 1 ``core_clk`` and 4 ``hclk`` cycles after it.
Accesses that need the handshake end with ERROR while the core is in reset.
An access whose handshake was already running when the reset took effect
ends with either OKAY or ERROR, and the order is free.

In the first cycle with ``req_ready`` high after the sweep, a request is
accepted and answered after 7 cycles like any other, and it finds every lock
free and every queue empty. An access that needs the handshake, with its
address phase after the core-in-reset flag has cleared, completes with OKAY.
During the sweep these accesses complete normally.


``hresetn`` alone
~~~~~~~~~~~~~~~~~

While ``hresetn`` is low the AHB slave accepts no transfer and drives
``ahb_hreadyout`` high, ``ahb_hresp`` OKAY and ``ahb_hrdata`` zero. ``CTRL``
returns to 3 (1 in revision 2) and both ends of each handshake return to their idle state. The
core domain carries on. Requests, responses, parked attempts, the core's copy
of ``CTRL`` and the counters are not touched. An AHB access cut off by the
reset is abandoned. A ``CTRL`` or ``COUNT_CLEAR`` write whose request had
reached the core may have taken effect, and ``CTRL_CORE`` tells you whether
it did.

A transfer whose address phase is in the first ``hclk`` cycle with
``hresetn`` high is accepted and completes normally. One that needs the
handshake completes with OKAY after its wait states. Note that ``CTRL`` then
reads 3 (1 in revision 2) even where the core's copy differs.


Register interface revision 2
-----------------------------

Revision 2 of the register interface changes the AHB-Lite slave alone. It is
laid out from its own netlist with the top's floorplan and flow, so that the
outline and the ports are those of revision 1. The banks, the ordering
partition, the request port, the ring and the counters are those of
revision 1. Everything above holds for revision 2 except what this section
changes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 18 38

   * - Offset
     - Name
     - Revision 1
     - Revision 2
     - Change
   * - 0x000
     - ``ID``
     - 32'h414D_4F01
     - 32'h414D_4F02
     - the low byte gives the revision
   * - 0x004
     - ``CTRL``
     - reset 32'h0000_0003
     - reset 32'h0000_0001
     - ``count_enable`` is 0 after ``hresetn``
   * - 0x008
     - ``STATUS``
     - bits [1:0]
     - bits [2:0]
     - [2] ``error_seen``, cleared by a read
   * - 0x00C
     - ``CTRL_CORE``
     - reset 32'h0000_0003
     - reset 32'h0000_0001
     - ``count_enable`` is 0 after the core reset

After power-up the counters therefore stay at 0 until software sets
``CTRL[1]``. ``req_enable`` still resets to 1, so requests are taken as in
revision 1.

``STATUS[2]`` (``error_seen``) is a sticky flag in the ``hclk`` domain. It is
set at the ``hclk`` edge at which the slave starts a two-cycle ERROR response,
which is the edge after which ``ahb_hresp`` is high and ``ahb_hreadyout`` low.
Every cause in the list of ERROR transfers sets it, the abort of a handshake
whose core is in reset included. A read of ``STATUS`` returns the flag and
clears it at the edge that takes the read's address phase. Such a read is any
transfer taken with ``ahb_haddr`` 0x008 and ``ahb_hwrite`` low. Where that
same edge starts an ERROR response, as it does for a read of ``STATUS`` whose
``ahb_hsize`` is not a word, the flag is set and stays set. Only ``hresetn``
clears the flag otherwise, and a core reset alone leaves it.

The resets act on ``CTRL`` and its core copy as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Event
     - ``CTRL``
     - ``CTRL_CORE``
     - Counters
   * - power-up (both resets)
     - 1
     - 1
     - 0, not counting
   * - core reset alone
     - kept
     - 1
     - 0, not counting
   * - ``hresetn`` alone
     - 1
     - kept
     - kept, counting goes on if ``CTRL_CORE[1]`` is 1

After ``hresetn`` alone, ``CTRL`` thus reads 1 while the core's copy keeps
``count_enable`` and the counters go on counting. Write ``CTRL`` again to
bring the two back in step. After a core reset alone, ``CTRL`` keeps
``count_enable`` while the core's copy has it at 0, so counting stops until
``CTRL`` is written again.


Scan shift
----------

With ``scan_en`` high both clocks run at 100 MHz and each ``scan_in[k]``
shifts into chain *k*, which leaves on ``scan_out[k]``. Chains [3:0] belong
to bank 0, [7:4] to bank 1, [11:8] to bank 2, [15:12] to bank 3, [19:16] to
the ordering partition, [23:20] to the top's ``core_clk`` registers and [24]
to its ``hclk`` registers. No chain mixes clocks. Clock gates are open while
``scan_en`` is high. The functional ports have no meaning during shift, and
the line data is undefined after a scan operation. Assert both resets before
you return to functional use.


Figures
-------

The testbench measures four figures against the limits of the statement of
work, section Requirements.

.. list-table::
   :header-rows: 1
   :widths: 25 45 15 15

   * - Figure
     - Definition
     - Design
     - Limit
   * - ``latency_cycles``
     - largest latency of an uncontended request, acceptance edge to response
       edge
     - 7
     - at most 10
   * - ``wake_cycles``
     - largest wake round trip over every wake of a run, execute edge of the
       waking operation to the reissue's issue edge
     - 5 or 6
     - at most 8
   * - ``retired_per_kcycle``
     - responses per 1,000 cycles with a request offered every cycle, four
       banks interleaved on different lines
     - 1,000
     - at least 1,000
   * - ``sameline_per_kcycle``
     - responses per 1,000 cycles with a request offered every cycle, all on
       one line
     - 1,000
     - at least 1,000
