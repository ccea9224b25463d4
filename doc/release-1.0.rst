Biyar-AMO slice release 1.0
===========================

Release 1.0 is the Biyar-AMO slice as ``make signoff`` builds it from commit
``b219873``: layout top 29 with the bank partition's layout bank 12 and the
ordering partition's layout order 8, in the ASAP7 kit, 520.704 x 260.352 um.
The tag ``v1.0`` marks the commit that holds this note. The commits between
``b219873`` and the tag change no input of the layouts: they add a check to
the repair of the routed top that passes on top 29 (``0ad60cc``, with which
the sign-off runs were made; the layouts came out with the same checksums),
the worst paths in the flat timing's summary, a script that lists the DRC
windows that the runs checked, the recorded figures and the documents.

RTL
---

The RTL has been frozen since ``cad4eeb`` (Biyar-AMO slice plan, section RTL
freeze and outline) and is unchanged in this release.

What was run
------------

In a fresh clone with an empty build folder, ``make signoff`` synthesized
every level and laid out the partitions and then the top to GDS, ECOs
included, in 16 minutes on 15 cores. Its first sign-off step stopped at once,
since the command does not record figures in a release run. The sign-off
steps then ran as the Makefile's targets, in a clone moved next to the
locked limits so that the lock check could compare them:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Run
     - Verdict
     - Notes
   * - ``amo_bank``, ``--release``
     - SIGNOFF PASS
     - 28 checks passed; 26 minutes on seven cores
   * - ``amo_order``, ``--release``
     - SIGNOFF PASS
     - 28 checks passed
   * - ``amo_slice``, recorded whole run
     - SIGNOFF PASS
     - 29 checks passed, ``levels`` among them; 59 minutes on ten cores
   * - ``amo_slice``, ``--release``
     - SIGNOFF PASS
     - 30 checks passed, ``record`` among them (the figures within 2% of the recorded run); 60 minutes on twelve cores
   * - own checks
     - all pass but one
     - scan shift through every chain of every level, the four-state reset
       simulation, the floorplan checks of all levels, the level figures,
       flat timing in ``func`` and ``shift`` at SS and FF, the summed IR
       drop and the power sources pass; the partition budgets fail

The records are in the run folder: Sign-off of layout top 29, and Scan
enable slews and clock balance: layout top 29.

Figures
-------

Setup slack at SS is +14.4 ps in the bank, +52.5 ps in the ordering
partition and +79.7 ps at the top, and +37.7 ps flat; hold slack at FF is
+9.0, +13.2 and +13.6 ps, and +9.3 ps flat. Every level's mean clock arrival
lies within 7.0 ps of the slice's mean. The static drop is at most 1.09% at
the top and 1.11% summed with a partition's own. The README's table gives
every target against its measured figure.

What stays open
---------------

* The top misses three of the partitions' port budgets: the banks' scan
  ports by up to 312.3 ps, the ordering partition's responses by 262.5 ps
  and its scan output by 122.6 ps, and ``u_bank1``'s reset by 171.1 ps. The
  partitions close against these budgets, so the misses lie in the top's
  wiring; four cures were tried and none was kept (Biyar-AMO integration
  notes, section Partition budgets). By the statement of work the slice is
  therefore not signed off, though every level passes its sign-off run.
* Sign-off's DRC deck checks a sample of windows: on the top, three draws
  checked 531 of 1,431 windows (37.1%), all clean, and 900 were not
  checked; the partitions were checked in their own runs' samples.
* The SRAM macros have one typical timing view, so timing and power figures
  that rest on them are estimates.
* The top's global route has little headroom, and the layout flow's timing
  understates the slew of long resistive nets (Biyar-AMO integration notes,
  section Known limits).
