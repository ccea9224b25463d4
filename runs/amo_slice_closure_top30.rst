Partition budgets at the routed top: layout top 30
===================================================

Layout top 29 signed off at every level, but the project's check of the
partitions' port budgets (``make partition-budgets``) failed with ten
findings: the banks' scan ports up to 319.0 ps over (``u_bank2``'s
``scan_out``), ``u_order``'s responses 273.5 ps and its ``scan_out``
135.3 ps over, and ``u_bank1``'s ``core_rst_n`` 179.2 ps over (the check on
this machine's rebuild of top 29, whose figures lie within 13 ps of those of
release 1.0's fresh clone, which read sign-off's parasitics). This record covers the trials that led to layout
top 30, each a run of the top's flow from its floorplan or from its routed
stages, with the partitions unchanged (bank 12 and order 8, the same final
DEF byte for byte) and the RTL of ``cad4eeb``. Figures are those of the
budget check and of flat timing (``make flat-timing``) on the flow's own
extraction, unless they name sign-off's.

Causes
------

The paths were read on top 29 with ``report_checks`` through the failing
pins, at SS in ``func`` and at FF in ``shift``, and the cells' places were
read from the database.

- Responses. ``u_order/rsp_tag[11]`` reached its port buffer 40 um below
  through five buffers (``rebuffer``, ``wire``, three ``load_slew``), left by
  the repairs of several stages, and a delay cell (``HB3xp67``, 133 ps):
  390 ps at SS, where the budget leaves the top 150 ps less the 40 ps of
  uncertainty. The delay cell was kept by the repair of the routed top
  because its output net spans more than the 20 um that the removal of
  surplus delay cells allows.
- Scan outputs. ``u_bank2/scan_out[2]`` reached its port through a buffer and
  six delay cells, about 420 ps at SS. The path had 213.4 ps of hold slack at
  FF in ``shift``: the delay cells were put in before the routed clock
  balance, and the removal of surplus delay cells leaves scan paths alone.
- Scan inputs of the south banks. All scan ports stood east of the clocks in
  the middle of the north edge. ``scan_in[7]`` at x = 274 um reached
  ``u_bank1/scan_in[3]`` at (157.6, 129.4) um through eleven buffers that
  ran 117 um west along the band and 100 um down over ``u_bank0``: 490 ps,
  where the budget leaves the top 212 ps after the port's own 250 ps.
- ``u_bank1``'s reset. The synchronizer's output reached the pin through an
  inverter and nine buffers of the reset tree, 450 ps, five of them in a row
  that fed only that pin.
- In each case the top's repairs saw only the partitions' views, which leave
  these pins hundreds of ps of slack, so nothing drove them to do better.

Trials
------

Layouts b1 to b14 were built in turn; each row names what changed from the
row before.

.. list-table:: Trials from top 29's flow; figures in ps
   :header-rows: 1
   :widths: 7 45 48

   * - Trial
     - Change
     - Result
   * - b1
     - the budgets on the partitions' pins in a constraint file that the
       flow reads from the clock tree on, counted from the slice's mean
       arrival as a fixed figure; every partition's scan ports on the north
       edge above its scan pins
     - the budget check failed only at two banks' ``scan_out`` (-19.4 and
       -32.4); the fixed mean of the slow corner put the budgets 100 ps late
       at the fast corner, so the flow repaired false setup misses there
   * - b2
     - the budgets counted from the register nearest the mean, with its
       on-chip variation at SS taken back
     - global route overflowed (108% at x = 187, y = 40 um); the scan
       enable port had joined a bank's group of pins
   * - b3
     - the scan pins' groups mended
     - global route passed, but the route stage's gate stopped at -74.9: the
       hold repair at global route, against a top clock read 80 ps later
       than the partitions', had put delay cells on the response paths
   * - b4
     - each partition's budgets counted from its own clock pin plus its
       insertion
     - the same gate stopped at -92.6
   * - b5
     - the gate left the budget paths to the routed repair
     - routed; ``u_bank1``'s reset -33.2 and the responses -21.6, with
       ``u_order`` 50 ps late after the routed clock balance; the slow
       corner's insertion put the budgets 97 ps late at the fast corner
   * - b6, b7
     - b3 with 30 ps asked at outputs for the clock path that the timer
       credits, then only at outputs that end in the top
     - the tree's repair resized 21,104 and 21,265 cells against 551 late
       ends and could not repair them; global route failed both times
   * - b8
     - the budgets read only in the repair of the routed top, after the
       clock balance; buffer chains after late outputs and delay cells on
       late paths taken out
     - ``u_bank1``'s reset -0.9 and ``u_bank0``'s ``scan_in`` -27.0, with
       ``u_bank0`` 24.4 ps early after two balance rounds (the flat check of
       the levels' clocks failed too)
   * - b9
     - chains before late inputs taken out as well; a third balance round
     - every budget kept and every level within 6.2 ps; but 14 pins over the
       slew limit at sign-off (``--only slack,electrical``): a scan enable
       branch with 554 um of wire (459 ps), and the issue bus and an event
       wire, whose chains had gone too
   * - b10
     - only chains spanning up to 60 um taken out, longer ones before an
       input given one repeater; the scan enable tree's branch nets parted
       like its leaves
     - the south banks' ``scan_out`` chains (130 um) stayed, -127.8; branch
       copies were fed from nets below them
   * - b11
     - only the groups that had missed (responses, scan, reset), chains up
       to 200 um, no repeater; copies fed from nets not below them
     - the repair stopped on the tree's root, which no net above could feed
   * - b12, b13
     - the root left as it is; then copies fed from afar placed at their
       feed
     - every budget kept; two strip leaves of the scan enable tree 3.6 and
       6.3 ps over the slew limit: their branch had parted at its widest gap
       only, which left them with the north band
   * - b14, top 30
     - a tree net parts in up to three rounds
     - every budget kept, flat timing clean, no slew, capacitance or fanout
       miss in the flow's timing; committed as ``b5e1878``

Layout top 30
-------------

Layout top 30 is what the committed flow builds: ``make signoff`` in a fresh
clone of ``b5e1878`` with an empty build folder rebuilt every level, and the
top's final DEF has the same checksum as trial b14's (``9220f2b70608``). In
its repair of the routed top, 5,103 of 7,502 delay cells were found surplus
and 778 put back, 35 more on late paths were taken out, and 722 buffers in
the chains at 480 late response, scan and reset pins; after three balance
rounds every level's mean lay within 7.1 ps of the slice's mean of
581.0 ps in the flow's timing (``u_order`` -7.1 ps, ``u_bank3`` +4.5 ps). Its sign-off runs are recorded in Sign-off of layout top 30 (in this
folder): every level passes, and so do the budgets at all five places (the
least margin 15.0 ps, ``u_bank0``'s scan inputs) and flat timing.

What was left alone
-------------------

* The budgets with large margins were not tightened (Biyar-AMO integration
  notes, section Partition budgets).
* The top's hold slack at FF fell from +13.6 ps to +5.8 ps: the delay cells
  taken out of late paths were those whose loads kept 10 ps without them,
  and the repair aims at 5 ps on the extracted wires.
* The flow reads the budgets only in the repair of the routed top; its
  earlier stages still lay buffers and delay cells on budget paths that the
  last stage then takes out.
