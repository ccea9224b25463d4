Request unit mutant survivors
=============================

The mutant check of the top (``signoff run signoff/amo_slice.toml --only
mutants``) passes its bars but leaves two survivors in ``amo_request``, the
request unit with the registered issue select and the single reissue hold
register. Neither can be caught at the slice's ports, so the testbench was
left as it is. The check was run again on the same testbench and drew the
same mutants, with the same verdicts.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 631 s
   note: survivor 19 (all): rtl/amo_request.sv:177: u_request.pick_hold[0] stuck at 0 in 'pick_hold[i * SELECT_COPIES / PAYLOAD_BITS] && hold[i]', in the logic of u_request.issue_payload
   note: survivor 101 (control): rtl/amo_request.sv:220: u_request.choose_hold stuck at 0 in 'hold_valid <= 1'b0;', in the logic of u_request.hold_valid

Mutant 19
---------

Synthesis merges the 32 copies of the issue select into one flop, so the
mutant does not cut the select of a run of mask bits, as the source line
suggests. It clears the select at a single AND gate, the one for bit 125 of
the held payload's data. The only effect is that ``issue_data[125]`` reads 0
while a held reissue is issued. Only parked attempts are reissued, and those
are CAS_WAIT and LOCK_ACQUIRE. A CAS_WAIT writes ``data[63:0]`` into its word
whatever word it selects, and a LOCK_ACQUIRE uses only its owner in the
compare field. Bit 125 is therefore never read by the bank, and no input can
make the change visible. The same holds for the mask bits that the source line
names, because both operations ignore ``req_mask``.

Mutant 101
----------

In the synthesized logic ``hold_valid`` feeds nothing but ``hold_keep``
(``hold_valid && !hold_pop``), so the mutant removes the path that keeps a
held reissue for a second cycle and loses it instead. That path is never
taken. A hold is blocked for a second cycle only if the operation issued in
its first held cycle goes to the same bank on another line, and that
operation can only be the reissue held one cycle earlier. Two reissues that
arrive in consecutive cycles come from operations issued at consecutive edges,
and a wake carries the line of the operation that wakes. The spacing rule
therefore gives such a pair the same line whenever it shares a bank, and a
held reissue always issues at the next edge.

The claim was checked on a copy of ``amo_request`` under ``build/``, with
these assumptions on its inputs: reset in the first cycle, the reissue arrives
one cycle after its announcement with the announced bank and line, and two
announcements in consecutive cycles to one bank carry one line. With them,
k-induction proves that ``hold_keep`` is never asserted. Without the last
assumption, the bounded check finds a second held cycle at step 6, so the
proof rests on the spacing rule and nothing else.

Evidence
--------

A copy of the RTL with counters in ``amo_request`` ran every test of the
testbench with seed 1, and ``workload``, ``interleave`` and ``same_line`` with
seeds 2 to 5.

.. list-table:: Held reissues in the testbench, seed 1
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Run
     - Held
     - Issued from hold
     - Kept a second cycle
     - CAS_WAIT
     - LOCK_ACQUIRE
   * - ``workload``
     - 5,485
     - 5,485
     - 0
     - 5,461
     - 24
   * - ``same_line``
     - 460
     - 460
     - 0
     - 416
     - 44
   * - ``interleave``
     - 2,185
     - 2,185
     - 0
     - 2,148
     - 37
   * - ``directed``
     - 8
     - 8
     - 0
     - 8
     - 0
   * - ``core_reset``
     - 272
     - 272
     - 0
     - 256
     - 16
   * - ``ahb_reset``
     - 1,036
     - 1,036
     - 0
     - 1,014
     - 22
   * - ``registers``
     - 672
     - 672
     - 0
     - 664
     - 8
   * - ``ring``
     - 40
     - 40
     - 0
     - 39
     - 1

``locks`` and ``full`` hold no reissue. Seeds 2 to 5 held between 428 and
5,857 reissues per run, and none was kept a second cycle. The mutated
testbench of the new run passes ``workload``, ``same_line``, ``directed``
and ``locks`` with either mutant on. ``scripts/run_bench.sh`` passes all ten
runs in about 5 s with unchanged figures.

.. list-table:: Mutant check of the top
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Caught
     - Equivalent
     - Set aside
     - Survived
   * - previous
     - 48
     - 4
     - 1
     - 2
   * - new
     - 48
     - 4
     - 1
     - 2

The proof covers ``amo_request`` alone under the stated assumptions. That the
ordering partition and the banks meet them is argued above from the fixed
pipeline latency and was checked only in simulation. The argument for mutant
19 rests on the bank's byte merge and was not proved.
