Mutants of the top-level bench
==============================

``signoff run signoff/mlse_top.toml --only mutants -j 6`` on commit c19b86e (nine bench runs) took 7 min 22 s::

    FAIL  mutants      1 of 2 items passed, 439 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

The survivors were read one by one. Two needed compares within a few counts of a tie (a path metric off by
4, a branch compare wrong in bit 1), which the noisy runs with large taps never reach. Two needed a window
start after an abandoned period or a gap inside a window on one lane. One needed a stray pair on an idle
lane while a commit was armed.

Fix: two runs were added to the generator, ``low_snr`` (a zero bank, a unit channel at noise sigma 1.5,
weak taps at sigma 3 with a quarter of the slots empty) and ``pause_resume`` (every lane abandons a period,
stray pairs before a commit arms, then periods on a channel where the four states tie unless the window start
is right). The design was not changed.

========================= ======== =========
figure                    before   after
========================= ======== =========
caught, all modules       24 of 30 28 of 30
caught, control logic     16 of 20 16 of 20
bench cycles, all runs    11,815   14,519
========================= ======== =========

The six survivors left change no output, as doc/verification.rst (Mutants) explains for each: an energy bit
that no bank can set, a clock-enable drain counter that only changes power, tracker registers that are
overwritten before they are read, a reset that only writes a beat that the next broadcast rewrites, and a
redundant pipeline-enable term. Only the default draw was run.
