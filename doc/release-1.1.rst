Biyar-AMO slice release 1.1
===========================

Release 1.1 is the Biyar-AMO slice as ``make signoff`` builds it from commit
``b5e1878``: layout top 30 with the bank partition's layout bank 12 and the
ordering partition's layout order 8 (unchanged since release 1.0, byte for
byte), in the ASAP7 kit, 520.704 x 260.352 um. The tag ``v1.1`` marks the
commit that holds this note; the commits between ``b5e1878`` and the tag
change no input of the layouts, only the records and documents.

Release 1.0 left the slice not signed off, because the top missed three of
the partitions' port budgets. Release 1.1 keeps every budget at every
place, so the slice is signed off.

RTL
---

The RTL has been frozen since ``cad4eeb`` (Biyar-AMO slice plan, section RTL
freeze and outline) and is unchanged in this release.

What changed
------------

Only the top's layout flow and one constraint file for it (Partition
budgets at the routed top: layout top 30, in the run folder):

* the repair of the routed top reads the partitions' budgets on their pins
  (``constraints/amo_slice.budgets.sdc``) once the levels' clocks are
  balanced, takes out the buffer chains and delay cells that earlier stages
  left on the late response, scan and reset paths, and repairs setup and
  hold from there;
* each partition's scan ports stand on the north edge above its scan pins,
  which changes the slice's pin order on the north edge;
* the scan enable tree's branch nets are parted like its leaves, and the
  levels' clocks get a third balance round.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Run
     - Verdict
     - Notes
   * - ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone with an
       empty build folder
     - every step passed
     - 46 minutes on 15 cores: synthesis and layout of every level in 10
       minutes, then the recorded whole sign-off of each level and the own
       checks
   * - ``amo_bank``, recorded whole run
     - SIGNOFF PASS
     - 27 checks passed
   * - ``amo_order``, recorded whole run
     - SIGNOFF PASS
     - 27 checks passed
   * - ``amo_slice``, recorded whole run
     - SIGNOFF PASS
     - 29 checks passed, ``levels`` among them
   * - ``amo_slice``, ``--release``
     - SIGNOFF PASS
     - 30 checks passed, ``record`` among them (the figures within 2% of
       the recorded run); 23 minutes on ten cores
   * - ``amo_bank``, ``--release``
     - SIGNOFF PASS
     - 28 checks passed, side by side with the ordering partition's on
       seven cores each
   * - ``amo_order``, ``--release``
     - SIGNOFF PASS
     - 28 checks passed
   * - own checks
     - all pass
     - scan shift through every chain of every level, the four-state reset
       simulation, the partition budgets at all five places, the floorplan
       checks of all levels, the level figures, flat timing in ``func`` and
       ``shift`` at SS and FF, the summed IR drop and the power sources

The records are in the run folder: Sign-off of layout top 30, and Partition
budgets at the routed top: layout top 30.

Figures
-------

Setup slack at SS is +14.4 ps in the bank, +52.5 ps in the ordering
partition and +98.4 ps at the top, and +40.6 ps flat; hold slack at FF is
+9.0, +13.2 and +5.8 ps, and +5.8 ps flat. Every level's mean clock arrival
lies within 11.3 ps of the slice's mean. The partitions' port budgets hold at
every place with at least 15.0 ps to spare. The static drop is at most 1.08%
at the top and 1.11% summed with a partition's own. The README's table gives
every target against its measured figure.

What stays open
---------------

* Sign-off's DRC deck checks a sample of windows: on the top, three draws
  checked 535 of 1,431 windows (37.4%), all clean, and 896 were not
  checked; the partitions were checked in their own runs' samples.
* The budgets were not tightened where the top leaves them large margins
  (Biyar-AMO integration notes, section Partition budgets).
* The SRAM macros have one typical timing view, so timing and power figures
  that rest on them are estimates.
* The top's global route has little headroom, and the layout flow's timing
  understates the slew of long resistive nets (Biyar-AMO integration notes,
  section Known limits).
