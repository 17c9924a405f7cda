Header-cache models
===================

The two Murphi models of the header side (``formal/``) were run with Rumur v2025.02.02-1 (Debian package) at
commit 016288c, each verifier built with four threads. Earlier layout runs were made on a machine without
Rumur, where ``make model`` failed at its first step.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make model``
     - messages model: no error, 3,344,922 states, 83 s. Pipeline model: no error, 1,400,048 states, 94 s. Every
       cover point hit
   * - ``make model-defects``
     - each of the 10 planted defects (6 in the messages model, 4 in the pipeline model) gives a counterexample
   * - ``make model-findings``
     - each of the 6 first rules without the added ones gives a counterexample

Lines from the runs::

   PASS messages: 3344922 states, 19535723 rules fired in 83 s
   PASS pipeline: 1400048 states, 12473004 rules fired in 94 s
   CAUGHT messages_defect5: deadlock (29977 states, 104332 rules fired, trace in ./build/formal/messages_defect5.log)
   CAUGHT pipeline_defect2: Assertion failed: ./build/formal/pipeline_defect2.m:400.9-87: line register overwritten while occupied (6703 states, 28074 rules fired, trace in ./build/formal/pipeline_defect2.log)
   CAUGHT pipeline_same_cycle_join: invariant "waiters only on a fill in flight" failed (194 states, 436 rules fired, trace in ./build/formal/pipeline_same_cycle_join.log)

What the models leave out stays as before. They have two ports and one bank, answer waiters all at once and do not
model the 15-cycle write-back bound. ``make model`` now runs in CI, which installs Rumur.
