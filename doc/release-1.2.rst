Biyar-AMO slice release 1.2
===========================

Release 1.2 is the Biyar-AMO slice as ``make signoff`` builds it from commit
``bd82c71``: layout top 31 with the bank partition's layout bank 12 and the
ordering partition's layout order 8 (unchanged since release 1.0, byte for
byte), in the ASAP7 kit, 520.704 x 260.352 um. The tag ``v1.2`` marks the
commit that holds this note; the commits between ``bd82c71`` and the tag
change no input of the layouts, only the records and documents.

Release 1.1 signed the slice off, but its top placed 43,288 cells against
12,120 synthesized and spent 27.3 mW of its own. Release 1.2 rebuilds the
top's layout flow where those cells came from, and leaves the top with
routing room and spare cells for a later metal-only change.

RTL
---

The RTL has been frozen since ``cad4eeb`` (Biyar-AMO slice plan, section RTL
freeze and outline) and is unchanged in this release.

What changed
------------

Only the top's layout flow, its settings and one constraint file for it
(Area, power and routing room of the top: layout top 31, in the run folder):

* the repairs no longer buffer nets into and over the partitions against
  crosstalk, and the flow's timing frees ``scan_en`` so that its tree is
  repaired by the slew that sign-off reads;
* the tree stage balances each partition by its routed mean insertion, hold
  is repaired once after global routing on the ends that miss, and the
  partitions' budgets are read from the placement repair on;
* the south strip is 5.952 um taller and the north band as much shorter,
  with the outline unchanged; the partitions stand 5.952 um higher, the
  top's M6 straps and M8 mesh moved with them, and each partition's M7
  straps continue the core grid's. This moves every partition's place and
  the ring's pins on the west and east edges;
* 20 groups of spare cells stand along the strip, the band and the row
  channels (Biyar-AMO integration notes, section Spare cells).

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
     - 40 minutes on 15 cores: synthesis, layout and views of every level in
       13 minutes, then the recorded whole sign-off of each level and the own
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
       the recorded run); 30 minutes on eight cores beside the partitions'
       release runs and two DRC draws
   * - ``amo_bank``, ``--release``
     - SIGNOFF PASS
     - 28 checks passed, side by side with the ordering partition's on
       three cores each
   * - ``amo_order``, ``--release``
     - SIGNOFF PASS
     - 28 checks passed
   * - own checks
     - all pass
     - scan shift through every chain of every level, the four-state reset
       simulation, the partition budgets at all five places, the floorplan
       checks of all levels, the level figures, flat timing in ``func`` and
       ``shift`` at SS and FF, the summed IR drop and the power sources
   * - CI (``.ci/run``) in a fresh clone of ``bd82c71`` with an empty
       ``HOME``
     - 14 of 14 steps passed
     - 8 minutes, beside the end of the release runs
   * - DRC draws with ``--seed 4`` and ``--seed 5`` at every level
     - every draw passed
     - the top's three draws checked 510 of its 1,431 windows, the
       bank's 71 of 180 and the ordering partition's 87 of 200

The records are in the run folder: Sign-off of layout top 31, and Area,
power and routing room of the top: layout top 31. The recorded figures are
in ``runs/signoff.csv``.

.. list-table:: The top against release 1.1
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (top 30)
     - Release 1.2 (top 31)
   * - the top's placed cells
     - 43,288
     - 24,629, 240 of them spare cells
   * - the top's own power, TT, sustained workload
     - 27.3 mW
     - 19.6 mW
   * - delay cells surplus in the routed repair
     - 5,103 of 7,502
     - none of 1,241
   * - setup and hold (top, SS and FF)
     - +98.4 and +5.8 ps
     - +93.0 and +11.7 ps
   * - flat hold at SS and FF
     - +12.4 and +5.8 ps
     - +4.2 and +5.9 ps
   * - budgets' least margin
     - 15.0 ps
     - 73.6 ps


What stays open
---------------

* The top's setup slack at SS (+93.0 ps) and its flat hold at SS
  (+4.2 ps) are below release 1.1's (+98.4 and +12.4 ps). Both still pass;
  their causes are in the closure record, and one attempt was made on the
  hold, none on the setup.
* The issue bus keeps 4,399 timing repair buffers, about six a bit, where a
  slew model of its layers asks for 673, and the ring's second leg two a
  bit. The buses' layers were not planned by net group.
* The partitions' budgets were not tightened where they leave large margins.
* The DRC deck samples windows: the windows that no draw checked were not
  checked (``runs/drc_windows_top31.txt``, ``runs/drc_windows_partitions.txt``).
* The SRAM macros have one typical timing view, so every timing and power
  figure that rests on them is an estimate.

