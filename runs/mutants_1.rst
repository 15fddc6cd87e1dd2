Mutant runs 1 to 5: bench reach over sets, hold list and long reads
===================================================================

1 Run
-----

The first ``signoff run --only mutants`` after the bench passed caught 18 of 30 mutants over all modules (bar 26)
and 19 of 20 in control logic (bar 14).

::

  fail all: 60 % (at least 85), 18 of 30 caught (0 others proved equivalent)

2 Diagnosis
-----------

The survivors sat where the bench never went. Per-set state of the line manager (sets 48, 49, 54, 56 and 59)
was never evicted or touched, because traffic used a few sets. The hold-list compares against the wrong line or
slot changed only the slot that a post took, which the bench accepted within a loose window. A stuck span bit
and a stuck bit of the end-of-buffer sum needed headers just past a range and reads of tens of megabytes.

3 Fix
-----

The bench gained a sweep of all 64 sets with exact LRU victims, late headers and posts on lines one index bit
apart around a completion, headers at ``first + span`` and ``first - 1`` on every read, and reads up to 2^31
bytes. The reference model checks the slot reuse at t+15 exactly, and a victim line as free from t+7 after its
last completion.

4 Result
--------

The table below gives each round.

=======  ===========  ===========  ======================================================
Round    All          Control      Change
=======  ===========  ===========  ======================================================
1        18 of 30     19 of 20     First bench
2        25 of 30     19 of 20     Set sweep, long reads, hold-list traffic
3        26 of 30     19 of 20     LRU pair test, posts on partner lines
4        27 of 30     19 of 20     Most recent ways kept live during evictions
CI       passes       passes       ``make ci`` on commit c5678a9
=======  ===========  ===========  ======================================================

Three mutants over all modules and one in control survive: the clock of set 56's gate inverted, the hold-list
compare against the allocator's line, the allocator's CAPTURE term in its slot writes, and the line write grant
in its done term. The bench found no input that exposes them, and they are listed as weaknesses in the README.
