RTL freeze
==========

The RTL is frozen at commit b59e150 ("Give a class open in every gate-list entry no window limit"). From
this commit on, a change under rtl/ needs a reason from a report, a review finding or a failing test, and
the commit that makes it names that reason.

The freeze follows the last RTL change that the runs called for. The bench's new run
``+test=open_list +seed=9`` showed that a class open in all gate-list entries got a finite window, and
gate_control was corrected in that commit (Castle-ELP design review, I5).

State at the freeze, from ``signoff run signoff/castle_elp.toml --only coverage,mutants`` and
``--only design,bench`` on that commit:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 10 runs, all pass (16 items)
   * - coverage
     - 99.2% of lines (1,412 of 1,424) and 99.5% of branches (609 of 612), after seven exclusions with
       reasons in signoff/castle_elp.toml (19 points). The rest missed are page_manager branches where a
       commit arrives while the previous frame's pages are still walked
   * - mutants, all modules
     - 25 of 30 caught, against 26 (signoff/pending, castle_elp:mutants:all)
   * - mutants, control logic
     - 19 of 20 caught, against 14

CI runs the coverage check from the freeze on, beside the bench and the mutants (``make test``).
