First synthesis
===============

The first synthesis of all three levels ran with ``make synth`` on the RTL of
commit ``e8fcc11`` and the working tree's ``amo_order``, ``amo_request``,
``amo_ring`` and ``amo_slice``. It mapped to the slow corner (SS) of the RVT,
LVT and SLVT cells with the functional constraints, kept every register under
its RTL name and took the partitions as black boxes at the top, with the slow
views that the layout flow had written by then. On four threads the bank took
13 s, the ordering partition 4 s and the top 12 s.

.. list-table:: Cell counts after synthesis
   :header-rows: 1
   :widths: 22 13 11 10 10 14 20

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SLVT
     - Cell area (um2)
     - Planned cells (limit)
   * - ``amo_bank``
     - 15,401
     - 5,371
     - 10
     - 6.3%
     - 2,428
     - 20,000 (40,000)
   * - ``amo_order``
     - 7,110
     - 1,904
     - 0
     - 9.7%
     - 1,022
     - 18,000 (36,000)
   * - ``amo_slice``, own cells
     - 14,497
     - 4,310
     - 0
     - 0.3%
     - 2,162
     - 15,000 (30,000)
   * - whole slice
     - 83,211
     - 27,698
     - 40
     -
     - 12,898
     -

The cell counts include the macros: five in each bank and six in the ordering
partition, of 5,848 and 7,224 um2. Every flop is a ``DFFHQNx1`` or
``DFFHQNx2`` (mostly RVT, 12% LVT and seven SLVT), so each has its ``SDFH``
twin for the scan swap.

The register counts agree with the plan's inventory (5,420 and 1,914), and the
cell counts with the plan's count from the functions (about 13,400 and 5,900
before hold buffers) rather than its planned sizes. The partitions can
therefore be drawn smaller than the first floorplan. Layout will add the scan
multiplexers, the clock tree, the port buffers and the hold buffers at the
SRAM inputs.

The estimate of the layout meets the 1250 ps clock at every level, by 2 ps in
the bank, 6 ps in the ordering partition and 10 ps at the top. In both
partitions the latest paths are output ports (``sweep_busy`` in the bank,
``reissue_*`` in the ordering partition). Synthesis counts port delays from the
clock source before a tree exists, so these paths lose the tree's depth, about
120 ps, which sign-off will not charge them. At the top the latest path is a
32-bit counter increment in ``u_counters``, which is built as a ripple of OR
gates and ends close to the period. A timing of the unbuffered netlist also
shows ``u_ahb.count_read_req`` driving 59 loads ahead of the read data select.
Both should be watched at placement.

Early sign-off
--------------

``signoff run --only lock,design`` passed at all three levels. ``signoff run
--early`` on each synthesized netlist passed lock, sdc, constrained and
exceptions:

.. code-block:: text

   PASS  sdc          20 of 20 items passed, 67 s
   figures: timed_endpoints=13316 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL amo_bank (not signed off): 4 passed; not applicable: placement; ...

The first early run of each partition failed sdc, because its configuration
gave no port budgets for the partition ports. The partition configurations now
state the budgets of ``constraints/partition_budgets.sdc``. The first early run
of the top failed sdc on ``hresetn``, on the scan ports in the functional mode
and on the functional ports in the shift mode, which the specification's
limits leave open. The top's configuration now states those budgets too.

The bank's placed DEF (``6_detail_place.def``) also passed the early run, with
the scan chains stitched, so its scan ports and exceptions were judged there.

The equivalence check proved both partition netlists equal to their RTL with
``scan_en`` held at 0, each in under 10 s.

Not checked
-----------

* The top was judged without the partitions' timing views (``-D
  blocks=build/unbuilt``), because the layout flow writes slow and fast views
  but no typical one yet. Paths into and out of the partitions are therefore
  not judged at the top.
* Crossings, structure and the ``rtl`` check need a final netlist, so the
  crossing entries of ``signoff/amo_slice.toml`` and the allowed unread AHB-Lite
  inputs are not yet matched against a netlist.
* The top's netlist was not put through the equivalence check.
