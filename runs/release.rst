Sign-off runs and releases
==========================

The make signoff of runs bc-14 and top-17
-----------------------------------------

In the build folder of bc-12, top-15 and bc-13, ``make -j2 signoff SIGNOFF_FLAGS=--record``
ran at eight threads:

* At ``5f305d6`` (2026-12-26, 12:59 UTC) it began the cluster's ECO, with the third round back
  in the flow. It was stopped in round 2, when a trial in a copy found that a round with nothing
  to change would stop on a wrong file name.
* At ``6435c88`` (13:53) it began again and built the cluster's ECO (run bc-14).
* At ``18f055a`` (15:14), with the cluster's ECO stamp written, it was stopped and begun again,
  since ``18f055a`` changes the top's shift hold repair, which had not run. It built the
  cluster's views and GDS, signed the cluster off (SIGNOFF PASS, 28 passed) while it built the
  top from its floorplan (run top-17), signed the top (SIGNOFF OPEN, 28 passed, crossings open
  on its ``tool:`` row) and ran every own check with its failing case. It ended at 16:29 with
  ``own check own-checks-geometry failed``, on the top's band utilisation (56.3% against
  56.0%); every other own check and failing case passed.

``runs/signoff.csv`` is that run's ``--record``. On the same build, ``signoff run
signoff/beam_cluster.toml --release -j 4 --out build/release_bc14`` gave SIGNOFF PASS (29
passed), and ``signoff run signoff/cpt_top.toml --release -j 3 --out build/release_top17`` gave
SIGNOFF FAIL (29 passed; failed: crossings, its ``tool:`` row, which the release bars do not
admit). No release was cut (``runs/cpt_top_top17.rst``).

The make signoff of runs bc-13 and top-16
-----------------------------------------

At ``bf5d5d6`` (2026-12-26, 08:27 UTC) ``make -j2 signoff SIGNOFF_FLAGS=--record`` ran at eight
threads in the build folder of bc-12 and top-15. The ECO stage had changed (a third round), so
it built the cluster's ECO again (run bc-13), its views and GDS, and signed the cluster off
(SIGNOFF PASS, 28 passed) while it built the top from its floorplan (run top-16). The top
reached -3.074 ns at global route, and the run was stopped in the top's detailed routing, so
neither the top's sign-off nor the own checks ran in it (``runs/beam_cluster_bc13.rst``). On
the same build ``signoff run signoff/beam_cluster.toml --release -j 4``, in an output folder
of its own, gave SIGNOFF PASS for the cluster (29 passed). No release was cut. The round was
withdrawn at ``8fff4cb``, and ``runs/signoff.csv`` keeps the rows of bc-12 and top-15.

The make signoff of runs bc-12 and top-15
-----------------------------------------

The machine that held the build of bc-11 and top-14 was replaced, so this run began from an
empty ``build/`` in a fresh clone, at eight threads:

* At ``5159914`` (2026-12-26, 03:40 UTC) ``make -j2 signoff SIGNOFF_FLAGS=--record`` built both
  syntheses and the cluster through detailed routing. Before the top's stages ran, ``f1970da``
  changed a comment in the top's diode step and was pulled into the clone.
* The cluster's ECO round 2 began at setup -1.009 ns (flow extraction): with the two-drive buffer
  barred, the repair had taken delay cells as fan-out buffers. The run was stopped
  (``runs/beam_cluster_bc12.rst``, First try).
* At ``4eed9e3`` (05:03) the same command started again. Every stage through the cluster's
  detailed routing was kept by its content key; it built the cluster's ECO (run bc-12), views
  and GDS, signed the cluster off (SIGNOFF PASS, 28 passed) while it built the top from its
  floorplan (run top-15), signed the top (SIGNOFF OPEN, 28 passed, crossings open on its
  ``tool:`` row) and ran every own check with its failing case. It ended at 07:17 with
  ``own check own-checks-timing failed`` and ``own check skew-schedule-document failed``, both
  on the cluster's skew schedule at slow; every other own check and failing case passed.

``runs/signoff.csv`` is that run's ``--record``. No release was cut from it, and the release
bars were not run on it.

The make signoff of runs bc-11 and top-14
-----------------------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran at eight threads in the build folder of the
clean-checkout run below (commit ``a9a458f``), so that every stage whose content key had not
changed was kept and every other one was built again: the cluster from its repair stage, and
the top from its floorplan, since the top's floorplan key follows the cluster's views. The
steps, in order:

* At ``8e35e49``/``df68b18`` the cluster was built through detailed routing and ``make signoff``
  started (run bc-10). bc-10's ECO ended at -0.401 ns (flow extraction), so that run was
  stopped with its top (top-13) in detailed routing (``runs/beam_cluster_bc10.rst``).
* At ``f27be19`` ``make -j2 signoff SIGNOFF_FLAGS=--record`` started again: the cluster's ECO
  (run bc-11), views and GDS, its sign-off, and the top's build from its floorplan (top-14).
* The cluster's sign-off run failed only on bc-9's pending row, which nothing failed under
  any more. It was stopped; stopping it also ended the make, whose top ECO had just finished.
  The row was removed, ``signoff run signoff/beam_cluster.toml -j 6 --record`` was run again in
  full by hand (SIGNOFF PASS), and the status file that ``make signoff`` keeps for the cluster
  was set from its exit code (0).
* ``make -j2 signoff SIGNOFF_FLAGS=--record`` was started a third time. It built the top's GDS,
  ran the top's sign-off (SIGNOFF OPEN: 29 passed, crossings open on its ``tool:`` row) and
  every own check, and ended with ``own check own-checks-timing failed``: flat timing misses
  func setup at slow by 0.147 ns. Every other own check and failing case passed.

No flow script changed between ``f27be19`` and the end of the run; later commits change
records, pending rows and documents only.

Release bars on the same build, each in a folder of its own (``signoff run ... --release -j 4
--out ...``), after the stale pending rows were removed:

.. code-block:: text

   SIGNOFF PASS beam_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  crossings    10 of 11 items passed, 53 s
   SIGNOFF FAIL cpt_top (not signed off): 30 passed; failed: crossings; not applicable: frozen, rebuilt, faults

The release bars admit no open row, so the top's ``tool:`` row on the reset into the clusters
fails there. No new release was cut from these databases; release 1.0 below stands.

Release 1.0 and the clean-checkout run
--------------------------------------

Release 1.0 is cut from runs bc-9 (cluster) and top-12 (top). Neither level is signed off.

The run
~~~~~~~

We cloned the repository into an empty folder with ``build/`` empty and ran the flow at eight
threads. The run did not go through in one piece:

* ``make route-beam_cluster`` at ``c50605d`` built the cluster to detailed routing (and the top's
  synthesis, which the cluster's floorplan reads).
* ``make -j2 signoff SIGNOFF_FLAGS=--record`` stopped twice before the cluster's ECO was done,
  once on a missing make rule for the cluster abstract's files and once to take a fix to the
  ECO's diode names (``f1003f8``). The cluster's ECO was then run again from its routed database.
* At ``f1003f8`` it built the cluster's ECO, abstract and GDS, ran the cluster's sign-off and
  built the top to GDS, and then stopped: the recipe that keeps each level's sign-off status
  lost it under the shell's ``-e``, so make took the cluster's FAIL for its own failure.
* At ``a9a458f`` (that recipe fixed, nothing else) the cluster's status was written by hand from
  its finished run, and ``make -j2 signoff SIGNOFF_FLAGS=--record`` ran the top's sign-off and the
  own checks. ``own-checks-timing`` stopped after the flat timing and clock skew failures, so the
  schedule, hold-buffer and clock-slew checks and their failing cases were run with ``make -k``
  afterwards. Make had touched the top's ``final.odb`` by then, so the schedule check refused
  sign-off's parasitics as older than the layout. The parasitics were touched and the check run
  again; the layout's content had not changed since sign-off extracted it.

No script that a flow stage reads changed between ``c50605d`` and ``a9a458f``, so every stage's
content key at ``a9a458f`` is the one it was built under. The three faults of the run itself
(the abstract rule, the status recipe and the touch) are fixed in the Makefile for the next run
(``6e0ef07``, ``a9a458f``, ``939fab6``), as is running each own check with ``-k``.

Release runs
~~~~~~~~~~~~

``signoff run --release`` on each level of the same build, after the stale pending rows were
removed (the cluster's at ``5d6eb2e``, the top's at ``fddc24d``):

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 630 s
           fail setup/func/slow_1p08V_125C: -0.2164 ns (at least 0), u_engine/u_divide/phase[4]$_DFFE_PN0P_/Q
           to u_engine/u_divide/quotient[2]$_DFFE_PN0P_/D; 3 of 15317 endpoints miss, by 0.5672 ns in all
   SIGNOFF FAIL beam_cluster (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults

   FAIL  crossings    10 of 11 items passed, 62 s
           fail reset/rst_core_n: rst_core_n reaches u_cluster0.rst_n, which is no flip-flop, ...
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL cpt_top (not signed off): 28 passed; failed: crossings, levels; not applicable: lock, frozen, rebuilt, faults

The release bars admit no open row, so the cluster's setup miss and the top's ``tool:`` row on
the reset into the cluster pins both fail there. The lock check was not applicable in the
clone, which has no locked limits beside it; ``make ci`` runs it on the project.

``make signoff`` itself, before the stale rows were removed, gave:

.. list-table::
   :header-rows: 1

   * - level
     - passed
     - failed
     - open
   * - ``beam_cluster``
     - 25
     - crossings, electrical (pending rows that nothing failed under any more)
     - slack
   * - ``cpt_top``
     - 26
     - slack (a pending row that nothing failed under any more)
     - crossings (the ``tool:`` row), levels
