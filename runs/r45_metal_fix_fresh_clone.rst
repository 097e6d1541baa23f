r45: the metal revision with the fix from a fresh clone, and its release run
============================================================================

On a fresh clone of commit d58d9b0, with an empty build folder and an empty
``HOME``, ``make signoff-metal SIGNOFF_FLAGS=--record`` made the sources of
the spare base and of the metal revision with the fix, rebuilt the spare
base's synthesis, layout and hold ECO, made the metal change and the fix
on its routed database, the synthesis of the fixed RTL, the GDS and the
hand-off views, ran ``signoff/mmse_detector_metal.toml`` on both modes at
SS, TT and FF, then the project's checks on the part's layout, and ended
with exit 0 after about 2,660 s. It ran beside r44 on the working build.

::

   PASS  faults       29 of 29 items passed, 510 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmse_detector_metal: 31 passed; not applicable: antenna, levels, record
   spares: 6 cells used, in 4 of 49 clusters
   signoff: the sign-off command and every project check passed

Every build product equals the working build's:

.. list-table::
   :header-rows: 1

   * - Product
     - sha256
   * - spare base's netlist, ``build/spare/synth/mmse_detector.v``
     - 0253fdb5…, release 1.5's
   * - spare base after its hold ECO, ``build/spare/hold/final.def``
     - 455d49ef…, release 1.5's
   * - metal change, ``build/metal/eco/final.def``
     - 9fd31af1…, release 1.5's
   * - metal fix, ``build/metal/fix/final.def``
     - 3eec1052…
   * - synthesis of the fixed RTL, ``build/metal/synth/mmse_detector.v``
     - 8a6ee367…

The recorded run wrote the same rows to ``runs/signoff.csv`` as r44, which
commit 5c48e84 holds. The clone was then brought to 5c48e84, whose only
change is that file, so its working tree was clean, and on the same build
``signoff run signoff/mmse_detector_metal.toml --release -j 6 --out
build/signoff-release/mmse_detector_metal`` ran every check with the
release bars and ended with exit 0 after 2,248 s (``HOME`` not emptied for
this step)::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       5 of 5 items passed, 148 s
   PASS  rtl          7 of 7 items passed, 1484 s
   PASS  faults       29 of 29 items passed, 531 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmse_detector_metal: 32 passed; not applicable: antenna, levels

Nothing is pending. The record check held the figures within 2% of the rows
that r44 wrote.
