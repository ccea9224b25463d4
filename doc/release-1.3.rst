Biyar-AMO slice release 1.3
===========================

Release 1.3 is the Biyar-AMO slice with register interface revision 2, made
as a metal-only ECO of release 1.2. Its layout is ``amo_slice_rev2``, which
``make`` builds from commit ``ef18d34`` on layout top 31 (release 1.2, with
bank 12 and order 8), in the ASAP7 kit, 520.704 x 260.352 um. The tag
``v1.3`` marks the commit that holds this note; the commits between
``ef18d34`` and the tag change no input of the layouts: they add the
records and documents, the picture of the patch, the list of DRC windows
and further DRC draws, and the scan chain report of the partitions in the
ECO's scan shift check. The release's runs were made on a fresh clone of
``97de6c7``, one of those commits.

Revision 2 changes the top's AHB-Lite slave alone (Biyar-AMO slice
interface, section Register interface revision 2):

* ``ID`` reads ``32'h414D_4F02``;
* ``CTRL`` and its core copy ``CTRL_CORE`` reset to 1, so that the counters
  count only once software sets ``CTRL[1]``;
* ``STATUS[2]`` is ``error_seen``, a sticky flag of every ERROR response that
  a read of ``STATUS`` returns and clears.

It is made in metal because the released top is signed off and its
partitions' GDS is final. Every cell of layout top 31, its place and the fill
stay as they are. The change is wired from 17 of the top's 240 spare cells,
and only the 43 nets that the patch touches are rewired, on M1 to M5. M6 to
M9 and their vias keep release 1.2's masks.

What changed
------------

* ``eco/rev2`` holds the RTL and testbench changes as patches, which
  ``make rev2-sources`` applies to a copy in ``build/rev2``. The frozen RTL
  and testbench of revision 1 stay in ``rtl/`` and ``tb/``, and ``make``
  still builds layout top 31 from them, byte for byte.
* ``eco/rev2/spares.txt`` is the patch on the spare cells, and
  ``flow/spare_patch.tcl``, ``flow/eco_route.tcl`` and ``flow/eco_final.tcl``
  are the ECO's stages after layout top 31's ``final`` (``make layout-rev2``).
* ``signoff/amo_slice_rev2.toml`` signs the ECO off with the top's limits, a
  ``[frozen]`` table that starts from layout top 31's routed database, and
  goals within 2% of layout top 31's recorded figures.
* The chain tracer follows a spare flip-flop's scan multiplexer, so chain
  24 holds 64 registers on the ECO's layout.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Run
     - Verdict
     - Notes
   * - ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
       ``97de6c7`` with an empty build folder
     - every step passed
     - 72 minutes on 15 cores, with the same figures as a first such run on
       ``ef18d34`` (``runs/signoff.csv`` unchanged): synthesis, layout and views of every level and
       the ECO's layout in 11 minutes, then the recorded whole sign-off of
       each configuration and the own checks of both top layouts
   * - ``amo_bank``, recorded whole run
     - SIGNOFF PASS
     - 27 checks passed
   * - ``amo_order``, recorded whole run
     - SIGNOFF PASS
     - 27 checks passed
   * - ``amo_slice``, recorded whole run
     - SIGNOFF PASS
     - 29 checks passed; the figures equal release 1.2's
   * - ``amo_slice_rev2``, recorded whole run
     - SIGNOFF PASS
     - 30 checks passed, ``frozen`` and ``goals`` among them
   * - ``amo_bank`` and ``amo_order``, ``--release``
     - SIGNOFF PASS
     - 28 checks passed each, ``record`` among them, side by side on four
       cores each
   * - ``amo_slice``, ``--release``
     - SIGNOFF PASS
     - 30 checks passed, ``record`` among them (the figures within 2% of
       the recorded run); 38 minutes on five cores beside the ECO's release
       run and a DRC draw
   * - ``amo_slice_rev2``, ``--release``
     - SIGNOFF PASS
     - 31 checks passed, ``frozen``, ``goals`` and ``record`` among them;
       41 minutes on five cores
   * - own checks, on layout top 31 and on the ECO's layout
     - all pass
     - scan shift through every chain of every level (chain 24 of 64 on the
       ECO), the four-state reset simulation on revision 1 and revision 2,
       the partition budgets at all five places, the floorplan checks, the
       level figures, flat timing in ``func`` and ``shift`` at SS and FF, the
       summed IR drop, the power sources, and the ECO's compare with the base
   * - CI (``.ci/run``) in a fresh clone of ``0d83f74`` with an empty
       ``HOME``
     - 15 of 15 steps passed
     - 6 minutes, the lock, design and bench checks of revision 2 among them
   * - DRC draws of the ECO's deck with ``--seed`` 2, 3, 4, 5, 7, 15 and
       19 (``make rev2-drc-seed-N``)
     - ``drc`` passed in each
     - 0 violations; with the recorded run 861 of the 1,431 windows, all 39
       that the patch's nets cross among them (``make rev2-drc-windows``,
       ``runs/drc_windows_rev2.txt``). Seeds 7, 15 and 19 were taken from
       the draws of seeds 6 to 23 for the five windows that 2 to 5 left

.. list-table:: Revision 2 against release 1.2
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (top 31)
     - Release 1.3 (revision 2)
   * - spares used, nets rewired, layers changed
     - none
     - 17 of 240; 43 nets; M2 to M5 and V1 to V4
   * - setup and hold (top, SS and FF)
     - +93.0 and +11.7 ps
     - +94.0 and +11.8 ps
   * - flat hold at SS and FF
     - +4.2 and +5.9 ps
     - +7.1 and +6.3 ps
   * - clock slew at TT, IR drop, power
     - 49.6 ps, 0.91%, 160.1 mW
     - 49.6 ps, 0.92%, 160.1 mW
   * - budgets' least margin
     - 73.6 ps
     - 73.1 ps

The run record is Register interface revision 2: metal-only ECO of layout
top 31, in the run folder, and the recorded figures are in
``runs/signoff.csv``.

What stays open
---------------

* The DRC deck samples windows. On the ECO's layout, 570 of the 1,431
  windows were not checked; none of them is crossed by a net that the patch
  touched, and the rest of the layout is layout top 31's, whose draws are in
  ``runs/drc_windows_top31.txt``.
* The top's setup slack at SS (+94.0 ps) and flat hold at SS (+7.1 ps) are
  better than release 1.2's but still below release 1.1's (+98.4 and
  +12.4 ps). Both pass.
* The new wire of ``CTRL_CORE[1]``'s old next state couples to a clock trunk
  of the north band. A spare buffer on ``ring_in[3]`` restores the hold that
  it took; the wire itself was not moved.
* The patch's gates were worked out by hand from the synthesized revision 2;
  the script chooses the spares and wires them, and the equivalence checks
  prove the result.
* As in release 1.2, the issue bus keeps about six timing repair buffers a
  bit where a slew model asks for one, the partitions' budgets were not
  tightened where they leave large margins, and every timing and power
  figure that rests on the SRAM macros' one typical view is an estimate.
