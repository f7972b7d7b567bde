Extra DRC rules
===============

Sign-off runs the main rules of the kit's KLayout deck on every layout and leaves out the extra rules
(sg13g2_maximal.drc) for a design of over 10,000 cells, as a release does. The extra rules had never
finished inside a session on this block, so they were run on their own on the layout of release 1.0.

Why the earlier run took so long
--------------------------------

The first run of the extra rules, on the earlier layout b_eco2 (``signoff run --only drc`` from a copy of
the configuration with ``extra_rules = true``), ran with ``-j 2``. At two cores signoff runs the extra
deck whole, on one KLayout thread in flat mode::

  klayout -b -r .../rule_decks/sg13g2_maximal.drc ... -rd thr=1 -rd threads=1 -rd run_mode=flat

It started at 13:27 UTC on 25 December and ended at 18:14 UTC, after the stop of that session had been
recorded as unfinished::

  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 17170.5 seconds

That is 4 h 46 min for 862 rules, with no marker, on a layout that is not the released one (GDS sha256
625166...). Above two cores signoff cuts the extra deck into six copies, each with some rules and the
layers that they use, and runs four at a time, each on one thread. The latch-up rules get copies of
their own. The project's fix is to run the extra rules at the pinned thread count: ``make drc-extra``
(flow/views.mk) writes a copy of the configuration with extra_rules on and runs
``signoff run --only drc -j $(THREADS)`` on the sign-off layout. The run below used the same command by
hand, in the release-1.0 checkout, which has no such target. ``make drc-extra`` itself was only run with
``make -n``.

The run on release 1.0
----------------------

``signoff run build/castle_elp_extra.toml -D variant=base_eco2 -j 8 --only drc`` ran in the release-1.0
build (checkout of dd954f6) from 22:33 UTC on 25 December, beside the other work of the session. Its
GDS is the sign-off GDS of release 1.0 (sha256 b0a96788...).

.. list-table:: Parts of the run, 8 cores, one KLayout thread each
   :header-rows: 1
   :widths: 18 42 20 20

   * - Part
     - Rules
     - Time
     - Markers
   * - extra1
     - LU.a
     - 933 s
     - 0
   * - extra2
     - LU.d
     - 1,378 s
     - 0
   * - extra3
     - LU.d1
     - 1,366 s
     - 0
   * - extra4
     - LU.c, LU.c1
     - 6,395 s
     - 0
   * - extra5
     - metal, via and slot rules (93 outputs)
     - 725 s
     - 0
   * - extra0
     - the other rules (181 outputs)
     - 7,234 s
     - 0
   * - front, back, wells
     - the main deck, in tiles
     - 629, 547 and 475 s
     - 0

The latch-up rules take most of the time. LU.c and LU.c1 (how far an abutted well or substrate tie may
extend beyond its contacts) alone took 6,395 s, and the five latch-up rules together about 10,000 s,
against the 17,170 s of the whole deck on one thread. They run over the flat layout of about 295,000
instances, filler cells included.

The check ended at 00:38 UTC on 26 December, after 7,496 s (2 h 5 min), with::

  PASS  drc          3 of 3 items passed, 7496 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
        note: density was not checked

Its deck item reads "ran 862 KLayout rules", with no marker, and the GDS held each shape and cell of
the database. The wall time is that of the largest part (the 181 other rules, 7,234 s) plus the export,
so more cores would not shorten it. The main deck's parts ran beside the extra ones.

Release 1.0.1 has the same layout: its build at commit 0207b0d gave the same routed database as
release 1.0, byte for byte, and a GDS that differs only in time stamps (run record "Release 1.0.1"), so
this result stands for it.

Release 1.1
-----------

``make drc-extra`` itself ran on the layout of release 1.1 (commit bd03e15): 862 rules, no marker, in
2 h 0 min at 6 threads, in the build of candidate cgR, whose databases equal those of the release build
byte for byte. The run is in the record "Release 1.1", section Extra DRC rules.

Not checked
-----------

- The density rules were not run, since the block has no fill (integration notes, Metal fill and
  density).
- The extra rules were not run again from the release-1.0.1 checkout. The result above stands for it
  by the identity of the GDS.
