ci-01: function checks of every release in CI
==============================================

Until commit 2f081b3, CI ran the sign-off's bench, coverage and mutant
checks only on release 1.0 (three lanes, RTL unchanged since freeze), added
coverage for 2.0, and ran only ``lock,design,bench`` for 1.1, 2.1 and 2.2.
The 2.2 patches (per-access SRAM clocks, basis and reciprocal gates) are the
only RTL changed after freeze in the delivered design, and two of the four
mutants that survive on 2.2 lie in them. A change to those patches, or one
that stopped the tests from reaching them, would have landed with CI
passing.

``make function-ci`` now runs ``signoff run --only
lock,design,bench,coverage`` and ``signoff run --only mutants`` on the
configurations of 1.0, 1.1, 2.0, 2.1 and 2.2, with the bars of the locked
limits. These runs read only the sources, so ``make ci`` runs them on six
cores beside the layouts (``make layout-ci``, eight threads) and prints
their log at the end.

Results
-------

``.ci/run`` on a clean clone of 2f081b3, with an empty ``HOME``:

.. list-table::
   :header-rows: 1

   * - Release
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Mutant run
   * - 1.0
     - 1,634 of 1,659
     - 626 of 644
     - 28 of 30
     - 18 of 20
     - 279 s
   * - 1.1
     - 1,634 of 1,659
     - 626 of 644
     - 28 of 30
     - 18 of 20
     - 229 s
   * - 2.0
     - 1,640 of 1,659
     - 629 of 644
     - 29 of 30
     - 19 of 20
     - 248 s
   * - 2.1
     - 1,640 of 1,659
     - 629 of 644
     - 29 of 30
     - 19 of 20
     - 264 s
   * - 2.2
     - 1,654 of 1,673
     - 645 of 660
     - 28 of 30
     - 18 of 20
     - 262 s

Every run passed its bars (90% of lines and branches, 26 of 30 and 14 of
20 mutants). Each release's figures equal those of its release record, and
the survivors of 2.0, 2.1 and 2.2 are those that their open lists name.

.. code-block:: text

   function checks (log build/function-ci.log):
   ...
   SIGNOFF PARTIAL driftwood_sic4_22 (not signed off): 1 passed; not run: lock, design, ...
   ci: layouts exit 0, function checks exit 0
   exit 0 after 2395 s

The function checks took 24.8 minutes and ended while the layouts were
still running, which took the whole 39.9 minutes. ``.ci/run`` on a clean
clone of 9d8f443, the commit before the change, took 2,532 s (42.2 minutes)
on the same machine, with the bench, coverage and mutants of 1.0 and the
coverage of 2.0 in line with the layouts. The earlier CI figures of the
release records (up to 4,666 s) were taken on a slower machine.

What was not checked
--------------------

CI still runs no gatesim, equivalence or other sign-off check of the
function beyond these; ``make signoff`` runs them.
