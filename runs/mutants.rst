Mutants at both levels
======================

The first mutant runs came after the bench passed on the full RTL. Each level's draw is 30
mutants over all modules (bar 26) and 20 more in control logic (bar 14).

First runs
----------

The top level passed at once, 27 of 30 and 18 of 20. The cluster, tested where it stands in the
top's bench, failed::

    FAIL  mutants      1 of 2 items passed, 532 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Its survivors sat in the accumulators near their rails (a prefix-adder generate bit at bit 28, the
``near_top`` term of the saturation detect), in the lane-0 code NCO's low half, and in the
engine's aid and frequency-error registers. The old ``overflow`` run saturated only some beams,
in one direction, so most accumulator rails were never reached.

Fix
---

We rewrote the ``overflow`` case. Each started beam is turned to a replica index at which the
same full-scale sample drives its I and Q sums towards opposite rails, so every accumulator of
both lanes saturates in both directions within the 95,800-sample epoch. An unstarted beam stays
clear of the rails and must show no overflow flag, which keeps the R6 case. A single
opposite-sign sample arrives while one beam's sums lie between 2^26 and 2^27. ``CODE_NOMINAL``
is set so that the long epoch ends just past a step of the code field in record word 6. The
``malformed`` run gained aid halves sent across beams. The ``backpressure`` run gained a status
record that meets a full FIFO, and the ``malformed`` run gained knot packets with odd payload
counts, which caught the two control survivors of the top level. The top's main draw lost one
catch meanwhile: after the datapath change, the CORDIC's ``running`` register, set aside by rule
in the first run, was drawn as a plain survivor.

.. list-table::
   :header-rows: 1

   * - level
     - main draw before
     - main draw after
     - control before
     - control after
   * - beam_cluster
     - 25 of 30
     - 28 of 30
     - 16 of 20
     - 17 of 20
   * - cpt_top
     - 27 of 30
     - 26 of 30
     - 18 of 20
     - 20 of 20

Survivors left
--------------

Each was examined against the RTL. None changes a port value in any stimulus that was tried.

* ``cluster_dump`` ``beam_phase``, ``engine_cordic`` ``running``, ``crossing_status``
  ``host_side_up_seen`` and ``cluster_slot_seq`` ``dump_done`` have their resets removed by the
  mutant, but are cleared by clocking during the 250 ns reset.
* ``loop_filter`` ``rate`` with the update condition inverted agrees with the original wherever
  the staged rate is read.
* ``cluster_engine`` ``freq_error`` loaded every cycle holds the same CORDIC angle when it is read.
* The parity-0 aid-written clear with ``beam_done`` inverted differs only for a strobe during the
  walk, which the minimum epoch of 4,096 cycles rules out.

The top level meets its bar exactly, so a change that loses one catch fails CI.
