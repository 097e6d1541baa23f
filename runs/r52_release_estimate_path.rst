r52: release runs of the parts with the estimate-path ECO from a fresh clone
============================================================================

A fresh clone of commit 075cbc3, with an empty build folder and an empty
``HOME``, rebuilt every layout (``make eco LAYOUT=1.1`` and ``make gds``,
``make grade``, ``make lp``, ``make compact``, ``make spare``, ``make
metal``), and then ran ``make signoff LAYOUT=PART
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` for the parts below: the sign-off
command with the release bars, which compare the figures with the rows of
``runs/signoff.csv`` that r46 to r51 wrote, then the part's project
checks. The clone stood where no locked copy of the limits lies beside it,
so the lock check was not applicable there; it passed in r46 to r51 on
the working tree.

Every DEF of the clone's build has the digest of the working build's:

.. list-table::
   :header-rows: 1

   * - Stage
     - DEF sha256
   * - release 1.1, ``build/eco/fix``
     - 4f62b1c5…
   * - the grade, ``build/1125/fix``
     - 24b22b26…
   * - the low-power version, ``build/lp/fix``
     - 54cfcec2…
   * - the compact version, ``build/compact/fix``
     - 58d0ece5…
   * - the spare base, ``build/spare/fix``
     - a30be604…
   * - the metal revision, ``build/metal/eco``
     - 415e61d2…

Release 1.1
-----------

Ended with exit 0 after about 2,800 s, beside the compact version's and
the spare base's layouts::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 171 s
   PASS  rtl          7 of 7 items passed, 1465 s
   PASS  faults       12 of 12 items passed, 491 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmse_detector_eco: 31 passed; not applicable: lock, antenna, levels
   signoff: the sign-off command and every project check passed

Every recorded figure came out equal to r46's row.

The grade and the low-power version
-----------------------------------

Both ran beside each other and the metal revision's run, and ended with
exit 0 after about 2,800 s each. Every recorded figure came out within the
record check's bounds of r47's and r48's rows::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 146 s
   PASS  rtl          7 of 7 items passed, 1450 s
   PASS  faults       13 of 13 items passed, 532 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmse_detector_1125: 31 passed; not applicable: lock, antenna, levels
   signoff: the sign-off command and every project check passed

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 142 s
   PASS  rtl          7 of 7 items passed, 1867 s
   PASS  faults       24 of 24 items passed, 536 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmse_detector_lp: 31 passed; not applicable: lock, antenna, levels
   signoff: the sign-off command and every project check passed

The metal revision
------------------

Ran beside the two above, started a few minutes after them, and the
sign-off command ended in ``SIGNOFF PASS``::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 124 s
   PASS  rtl          7 of 7 items passed, 1985 s
   PASS  faults       29 of 29 items passed, 860 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmse_detector_metal: 31 passed; not applicable: lock, antenna, levels
   signoff: the sign-off command and every project check passed

It ended with exit 0, the spare check among the project checks.


Not run
-------

* The release runs of the compact version's and the spare base's
  configurations were not made: the time left for these runs held three
  at a time, and the three above came first. Their layouts in this clone
  have the working build's digests, and their whole runs r49 and r50
  passed.
