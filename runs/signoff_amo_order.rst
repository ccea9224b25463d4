Sign-off of the ordering partition
==================================

The whole sign-off of ``amo_order`` passed on its final layout (order 7 in the
run table), with the RTL of ``cad4eeb`` and the configuration of
``f29b190``. It ran with four cores and ``--record``, which wrote the figures
to ``signoff.csv`` in this folder, and took 35 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1166 s
   PASS  clocks       10 of 10 items passed, 1982 s
   PASS  gatesim      20 of 20 items passed, 2023 s
   PASS  drc          3 of 3 items passed, 2090 s
   PASS  mutants      2 of 2 items passed, 2112 s
   SIGNOFF PASS amo_order: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Figures of the run
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup and hold slack (worst mode and corner)
     - +52.4 ps and +14.0 ps
   * - port register skew, register clock skew
     - 11.9 ps, 17.1 ps
   * - static IR drop
     - 0.40% (limit 0.75%)
   * - power on the workload
     - 33.3 mW
   * - placed cells, utilization
     - 14,458, 51.0%
   * - lines and branches covered
     - 100% and 100%
   * - mutants caught, all and control
     - 86.7% and 75%
   * - DRC and router violations
     - 0 and 0

The run before it, on order 5, failed only ``gatesim``: the RTL assertions
fired at the first edge of a run that starts from random register states,
before reset had acted. The assertions now wait for the first reset
(``cad4eeb``), and ``gatesim`` passes 20 of 20.

Not checked by the run: the fakeram macros have no layout on this machine, so
DRC and LVS take them as black boxes by their LEF pins, and their power and
the IR drop rest on the Liberty and the specification's macro power, so both
are estimates.

Order 8
-------

Order 8 is the ordering partition rebuilt with its port buffers held through
hold repair (``ada17be``). The flow's later changes (stage keys, the repair
stage's clock leaf copies, the constraints read again on extracted wires
where a level asks for it, the GDS without time stamps) rebuild it to
byte-identical DEF, GDS, netlist and timing views: its repair found no
register clock pin over 75 ps. The whole
sign-off run on that layout (``make signoff-amo_order
SIGNOFF_RECORD=--record``, four cores, 2,159 s) passed again, and its
figures are the ones now in ``signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1266 s
   PASS  slack        36 of 36 items passed, 1266 s
   PASS  clocks       10 of 10 items passed, 2043 s
   PASS  drc          3 of 3 items passed, 2133 s
   PASS  mutants      2 of 2 items passed, 2159 s
   figures: ... cell_area_um2=1758.6 ... power_mw=33.309 period_ns=1.25 setup_slack_ns=0.052504 hold_slack_ns=0.013192
   SIGNOFF PASS amo_order: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Port registers lie within 14.8 ps of the mean clock, typical-corner clock
slew is 44.4 ps at most, static IR drop 0.42%, and lines and branches are
covered 100% (72 of 72, 24 of 24).
