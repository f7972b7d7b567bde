Mutant verdict
==============

A clean-checkout ``make signoff`` of e59a906 (8 threads, 2 h 26 min) ended in SIGNOFF OPEN on the mutant
check alone, with 25 of 30 mutants of the full draw caught against a bar of 26, while release 1.0 had
passed with 26. That build was not kept, and its figures here are those that its report printed. The
survivors were mutants 1, 3, 21, 24 and 27 of the full draw and control mutant 101. The two builds differ
only in whether mutant 27 (the ingress read enable held at 1) was set aside.

How the check sets a mutant aside
---------------------------------

For each survivor the check writes a model of the difference that the mutant makes and asks ABC's pdr
whether it dies out within a set of registers, for a few depths in turn. Its command lines are kept in
mutants/proofs/spreadN.log.cmd, and each holds a CPU limit::

  prlimit --cpu=23 --core=0 yosys-abc -c 'read_blif spread27.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'

The input file is deleted after each proof, so the .cmd files cannot be run again afterwards. We copied
each input while its proof ran (a polling loop on the proofs folder during a ``--only mutants`` run) and
ran the copies by hand with a limit of 1,500 s. The machine carried a load of about 10 at the time.

.. list-table:: Spread proofs run by hand, inputs of the mutant check at commit fba2bbb
   :header-rows: 1
   :widths: 12 18 18 52

   * - Mutant
     - Depth (order in the check)
     - CPU time
     - Answer
   * - 27
     - first
     - 3.7 s
     - the difference goes on
   * - 27
     - second (all registers)
     - 20.4 s (ABC 15.9 s)
     - proved to die out, which sets the mutant aside
   * - 27
     - third
     - 4.8 s
     - goes on
   * - 27
     - fourth
     - 337 s
     - proved to die out
   * - 21
     - first
     - 22.6 s (ABC)
     - goes on
   * - 21
     - second
     - 32.6 s
     - may show at an output (frame 22)
   * - 3
     - first, third
     - 0.5 s, 6.0 s
     - goes on
   * - 3
     - second, fourth
     - over 1,500 s
     - no answer
   * - 24
     - first
     - 0.01 s (ABC)
     - may show (frame 0)
   * - 1
     - first
     - over 1,500 s
     - no answer
   * - 1
     - second
     - 143 s
     - may show (frame 19)
   * - 101
     - first, second
     - over 1,500 s
     - no answer

Only mutant 27 has a proof that could set it aside near the limit. Mutants 1, 21 and 24 may show at an
output, and the proofs of 3 and 101 found no answer in 25 minutes. The second proof of mutant 27 needs
about 20 s of CPU against the limit of 23 s. When it ends inside the
limit the mutant is set aside. When the machine is loaded, the same work takes more CPU time, the proof is
cut off, the fourth proof cannot end inside the limit either, and the mutant stays a survivor.

Patience
--------

The sign-off tool's help says that patience multiplies each tool's time-out, and the configuration sets
2. A ``--only mutants`` run from a copy of the configuration with ``patience = 4`` (checkout of
fba2bbb, 3 cores, beside the extra DRC run) wrote ``prlimit --cpu=23`` into all ten spread proofs, as at
patience 2, and ended with::

  OPEN  mutants      1 of 2 items passed, 462 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The CPU limit of these proofs does not follow patience, so no setting of the project gives them margin.
patience stays at 2 for the other tools, and signoff/castle_elp.toml says why.

Better tests
------------

* Mutant 21 (u_clock_reset.u_revpath_clr_link.stage2 never reset) delays the link-side clear of the
  NACK/ACK FIFO by one link cycle when rev_rst_n falls alone. The FIFO then reads once more, and a NACK
  that the specification says is lost at a reverse reset is replayed. The crossings run now lets rev_rst_n
  fall 0 to 5 link edges after the edge that writes a NACK, and expects the replay only from the third
  edge on. With mutant 21 the run fails::

    ERROR 158027.5 ns: 1 replays of a NACK cut by rev_rst_n 2 link cycles after it was written, expected 0
    BENCH FAIL 2 errors

* Control mutant 101 (u_transmit.u_replay.timer_count never reset) survives. The count loads 0 on each
  link edge while the replay window is empty, a link reset empties the window, and the edge that opens the
  window again is one of those edges. The count is therefore 0 when the window opens, with or without
  its reset, and no port can show the mutant. The replay run now checks the first timer replay after a
  link reset at 1,040 cycles after word 0 of the container that opens the window (REPLAY_TIMEOUT and one
  slot). A copy of the RTL whose timer fires one cycle early fails the new check and passed the old one.
* Mutants 1, 3 and 27 change only clock gating and SRAM enables while idle, which scripts/idle_regions.py
  catches in its self-test. Mutant 24 clocks write port A of one ingress SRAM on the falling edge, which
  zero-delay simulation of the ports cannot tell apart. They stay listed in the verification notes.

Runs after the change
---------------------

.. list-table:: Mutant check, ``signoff run --only mutants -j 8`` on clean checkouts
   :header-rows: 1
   :widths: 26 30 14 14 16

   * - Run
     - Load on the machine (1-minute average)
     - Full draw
     - Control
     - Mutant 27
   * - 1, commit 82f9f44, 23:15 to 23:21 UTC
     - 9.6 to 15.2, beside the extra DRC run (four KLayout processes) and three hand proofs
     - 26 of 30 (86.7%), pass
     - 19 of 20 (95%), pass
     - survivor, its proof cut off
   * - 2, commit 0207b0d, 23:45 to 23:50 UTC
     - 9.2 to 17.4, beside two flow runs (the release build of 1.0.1 and a CI run of ``make test``, both in
       synthesis and placement) and the extra DRC run
     - 27 of 30 (90%), pass
     - 19 of 20 (95%), pass
     - set aside, its proof ended at 16.5 s

Both runs meet both bars. Mutant 27 was set aside in the more loaded run and not in the other, so the
load average alone does not decide it. With mutant 21 caught, the bar holds either way. The tool row of
signoff/pending, which held the mutant check open, is removed, since nothing fails under it.
