Scan enable slews and clock balance: layout top 29
===================================================

Layout top 28 failed one sign-off item, the slew at 19 scan enable inputs
(up to 951.3 ps at SS against 320 ps), and one own check, the top's own
registers clocked 28.1 ps before the slice's mean (limit 20 ps, flat timing
at SS). Its global route had little headroom: every earlier attempt to
rebuild the scan enable tree had made it fail. This record covers the trials
that led to layout top 29, each a run of the flow from a saved stage of
top 28 (the same partitions, bank 12 and order 8, and the RTL of
``cad4eeb``). Figures are the flow's own timing of the extracted top unless
they name sign-off's extraction.

Causes
------

The scan enable tree is built after global placement by parting its 3,752
loads by count (``flow/scan_stitch.tcl``). On top 28 one leaf buffer in the
north band drove a ring register beside it and 13 strip registers 196 um
south, through 1,450 um of wire; two more leaves each had a group of loads
74 and 123 um from the rest. Sign-off's extraction and timing read 951.3 ps
at the far registers. The flow's timing read 281.4 ps on sign-off's own
parasitics of the same net, so the flow's repairs could not see this miss:
on a long resistive net its slew at the far pins is about a third of
sign-off's. A net's geometry has to decide there, not the flow's slew.

The levels' clocks: the repair of the routed top delays early partitions
toward the latest level. The north banks' clock pins hang at leaves of the
tree whose buffers the tree builder had legalized 121 and 128 um away, at
the far ends of the row channel, with 130 um of wire back to the pins. Their
largest driver left them 28 to 33 ps after the top's own registers, every
other partition was delayed to them, and the top's own registers stayed
behind.

The hold buffers: 6,522 hold buffers stood on top 28, 4,481 of them on paths
with over 100 ps of hold slack at FF. Hold repair at global route worked on
the clocks before the routed balance, and nothing took the buffers out
again.

Trials
------

.. list-table:: Trials from top 28's saved stages; setup at SS and hold at FF in ps
   :header-rows: 1
   :widths: 7 36 14 11 32

   * - Trial
     - Change
     - Setup / hold
     - Global route
     - Result
   * - s22
     - leaves parted at their widest gap where their loads spread over
       40 um (266 leaves for 261); a late partition's pin driver may take
       its input up to three levels higher in the tree
     - -21.4 / +4.4
     - passes
     - levels within 7.3 ps of the slice's mean (top's own -2.4 ps); two
       branches of strip and north leaves spanned 200 x 200 um with 482 and
       505 um of wire, 408 ps at their leaves in the flow's timing
   * - s23
     - the climb alone, in the repair of top 28's filled layout
     - +4.2 / +5.0
     - repair only
     - ``u_bank1`` climbed from 598.2 to 570.6 ps; ``u_bank3``'s driver,
       121 um from its pin, did not gain, so the aim stayed at 602.9 ps and
       the top's own registers at -29.1 ps
   * - s24
     - a far pin driver gives way to one beside the pin; hold buffers taken
       out where their loads keep 20 ps without them
     - +14.5 / +13.7
     - repair only
     - every partition balanced to the top's own 570.1 ps on estimates, but
       ``u_bank1`` came out 23.5 ps early on the extracted wires; 4,915 of
       6,768 hold buffers out, 922 put back, and hold repair added 2,749
       for 98 endpoints. A first try that moved the far driver instead read
       848.7 ps, on the parasitics of the moved cell's old wires
   * - s25
     - s22, and branches parted at their widest gap over 100 um
     - (stopped)
     - fails
     - gcell edges short of tracks
   * - s26
     - s22's filled layout; the repair parts a tree net whose loads the
       flow's timing reads over 250 ps
     - +2.5 / +7.1
     - repair only
     - parting by the flow's slew picked the wrong axis and fed the copies
       from the trunk: 708 ps at two branch inputs on the extracted wires
   * - s28
     - the tree keeps its 261 leaves, and a load over 40 um from its leaf's
       median joins the nearest leaf (11 loads moved)
     - (stopped)
     - fails
     - gcell edges short of tracks
   * - s29
     - top 28's filled layout; in the repair, a leaf with two groups over
       60 um apart gives the far group a copy of its buffer, fed from the
       nearest net of the tree; a second clock balance on the extracted
       wires; hold buffers kept where 40 ps would not remain
     - +17.5 / +13.7
     - repair only
     - the copies were made as database objects, and the incremental
       router routed the new leaf net with 1,454 um of wire: 2,039 ps at
       sign-off's extraction
   * - s30
     - s29 with the copies made by ``insert_buffer``, which the incremental
       router follows: the committed flow (``56c7d73``)
     - +17.5 / +13.7
     - repair only
     - at most 258.7 ps of scan enable slew with sign-off's extraction and
       timing, no other slew, capacitance or fanout miss; every level within
       2.9 ps of the slice's mean; 0 router violations
   * - s31
     - s30, and the repair reads the partitions' budgets on their pins as
       setup constraints (the layout constraints of top 11's trial)
     - +5.8 / +13.7
     - repair only
     - the repair only resized cells (238) and inserted no buffer; budgets
       improved (``rsp_*`` -76.7 ps, banks' scan ports up to -165.9 ps,
       ``u_bank1``'s reset -163.3 ps), but the copied leaf's net came out
       with 1,453 um of wire again: 1,830 ps of scan enable slew
   * - s32
     - the same budgets read in the route stage ahead of its setup repair
     - (stopped)
     - fails
     - the repair took out 9,846 buffers and resized 19,708 cells, and the
       incremental global route overflowed at the issue multiplexer's
       region (132% near x = 308, y = 38 um)
   * - s33 to s36
     - s31 with the changed nets' wires, then also their guides and global
       wires, destroyed, the copy's output joined anew, the copy moved
     - +5.9 / +13.7
     - repair only
     - the copied leaf's net came out with the same 1,453.3 um each time,
       routed up to the old leaf buffer in the north band and back; the
       cause was not found. Budgets in the repair were not kept.

Layout top 29
-------------

Layout top 29 is what the committed flow builds: ``make signoff`` in a fresh
clone of ``b219873`` with an empty build folder rebuilt every level, and the
top's final DEF has the same checksum as trial s30's (``da77b026b82f``); the
partitions' final DEF, GDS, LEF and timing views have the same checksums as
bank 12 and order 8. A check added after it (``0ad60cc``) stops the repair of
the routed top on a tree net routed round a detour (over four times its pins'
half-perimeter plus 100 um of wire); it passes on top 29 and fails on trial
s36's database (``scan_en_leaf_154_net_far_net52694 1453.3 um of wire for
76.0 um of pins``).

Placed cells of top 29 by the step that added them
(``scripts/cell_breakdown.py`` on its final DEF)::

    synthesized             12,127
    slew and length repair  16,185
    timing repair            9,022
    hold buffer              4,416   to the strip's hold register 1,635,
                                     from u_order 547, from ring_in 467
    port buffer              1,452
    scan                       295
    clock tree                 244

That is 43,741 cells against 46,797 on top 28 by the same count. Hold
buffers fell from 7,476 to 4,416: the repair took out 4,513 that its loads
did not need and replaced 967 whose removal left less than 40 ps, and hold
repair then added 2,161. The repeaters of slew
and timing repair serve the ring's three legs and the issue buses to the
banks as on top 28 (runs, Issue multiplexer split and request pins).
