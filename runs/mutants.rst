Mutants of the first bench
==========================

The first run of ``signoff run signoff/ledge_rip.toml --only
lock,design,bench,coverage,mutants`` passed the bench (17 of 17 items, 12
runs) and coverage, and failed the mutant bars::

    FAIL  mutants      0 of 2 items passed, 870 s
      fail all: 80 % (at least 85), 24 of 30 caught (5 others proved equivalent, 1 set aside)
      fail control: 50 % (at least 70), 10 of 20 caught (1 others proved equivalent, 2 set aside)

The survivors showed where the bench looked at too little: an unmapped
address beside ``RENDER_CYCLES`` that aliased to it, ``test_mode`` never
raised while a reset is asserted, the TAP's Test-Logic-Reset through TMS,
the BIST exit sequence after the start level falls, a stream beat offered as
BIST starts, and fractional edges in band 3. Checks for these were added to
the existing runs, without new runs and without any change to the RTL or the
draw. The next run passed both bars::

    PASS  bench        17 of 17 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  mutants      2 of 2 items passed, 907 s

The survivors left in that run are listed in its ``mutants.csv``; the ones
judged unreachable by a short test are named in the pending list where a bar
is missed.
