Frame output buffer
===================

The frame output's port registers were a skid buffer. Its 153-bit output word was
enabled by ``transfer || !tx_valid``, so ``tx_ready`` reached every bit of it, and in
the layouts of the second closure pass it drove them through a buffer tree of about
290 ps at SS. The partition took ``tx_ready`` at 565 ps for that reason. The frame
output now writes its words into two registers in turn and sends them through a read
pointer (the specification's section Frame output). ``tx_ready`` reaches only the read
pointer, ``tx_valid``, the full flag, ``done_valid`` and ``done_held``. The handshake
and the words at the port are the same, cycle for cycle.

The change is commit c3a8a12. Each run below was made once before it, on d28565a in a
separate export of that commit, and once after it, in the working tree. The bench
change of 46ec92f came after the first runs on the new RTL, and the function checks
were run again on it. No layout was built, so timing, the ``tx_ready`` budget and the
placed fanout are still to be measured.

What ran
--------

.. list-table::
   :header-rows: 1

   * - command
     - threads
     - result after the change
   * - ``make -C tb/unit`` and ``tb/unit/top_run.sh``
     - 3
     - 4 of 4 and 4 of 4 pass, ``send64k_cycles`` 4,366 in the smoke bench
   * - ``make check-four-state``
     - 1
     - both harnesses pass, no unknown output
   * - ``make synth-port``
     - 3
     - see the table below
   * - ``signoff run signoff/tso_port.toml --only design,bench,mutants,coverage``
     - 3
     - PASS on every check
   * - ``signoff run signoff/tso_top.toml --only lock,design,bench,coverage,mutants``
       (what ``make ci-function`` runs, on 3 jobs instead of 4)
     - 3
     - PASS on every check

The four-state harness of the partition checks ``tx_start`` and ``tx_end`` from reset
on. Without the reset on the start and end bits of the two word registers it failed
(``tx_start is unknown`` at 3.45 ns), so those bits keep a reset and the rest of the
word registers have none.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (d28565a)
     - after
   * - pins on the ``tx_ready`` net in ``1_synth.v`` (no buffers at synthesis)
     - 3
     - 1, the AND that forms ``transfer``
   * - registers in the fanout of ``tx_ready``
     - 158
     - 6
   * - largest net in that fanout
     - 221 loads
     - 5 loads
   * - synthesized cells, registers
     - 25,933, 8,182
     - 25,919, 8,184
   * - synthesized area (the synthesis report's figure)
     - 14,055.3
     - 14,069.3
   * - partition coverage, lines and branches
     - 99.786% (931 of 933), 99.344% (454 of 457)
     - 99.788% (940 of 942), 99.351% (459 of 462)
   * - partition mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - top coverage, lines and branches
     - 99.717% (1,411 of 1,415), 99.216% (633 of 638)
     - 99.719% (1,420 of 1,424), 99.222% (638 of 643)
   * - top mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - ``bench_send64k_cycles`` (partition and top)
     - 4,381
     - 4,381

The registers grow by two, since the write pointer, the read pointer and the full flag
replace the skid buffer's valid bit, and the old output word's reset goes. The fanout
that ``tx_ready`` had now belongs to the read pointer, whose paths end at the ``tx_*``
outputs with 433 ps inside the partition. Synthesis already gave it a tree of SLVT
inverters.

Mutants
-------

In the top's draw the control mutant on ``skid_valid`` went with its text, and a new
one came in: ``drain == 3'd1`` stuck at 1 in the state logic of ``u_port3.u_hdr``. It
starts the header sums two cycles early, with ``step`` left as it was, so after a
reset the first segment's IP checksum misses what the last template word adds. It
survived because no first frame on port 3 after a reset had IP header bytes in its last
header word. ``reset_core`` now ends with such a frame on every port (46ec92f), and the run
fails on port 3's IP checksum. A copy of the RTL with that change in ``u_port3`` alone
failed the same way before the sign-off run confirmed it.

In the partition's draw, mutant 6 (``u_sched.state[1]`` stuck at 0 in the decode of
``ST_DECIDE`` for ``pointer_held``) also takes ``ST_QUEUE`` for ``ST_DECIDE``. That
state is only reached from ``ST_DECIDE`` after ``pointer_held`` was cleared, so no
output changes.
Before the change sign-off set it aside by its rule. After it, that analysis did not
finish within its CPU limit in any of three runs, the last with the bench of 46ec92f,
so the mutant counts as a survivor. No test can catch it, and the all-mutant figure is
29 of 30 (at least 85% is asked).

Not run
-------

Gate-level simulation, equivalence, layout, timing, the scan shift simulation and the
other project checks that need a layout. ``make ci-function`` itself was not run,
because it asks for 4 jobs, so the same command was run on 3.
