eco_01: the variable-length change as a partition ECO
=====================================================

The patch in ``eco/`` applied to a copy of the RTL, synthesized, and its
changed and new registers' cones copied into the routed, signed-off
partition of signoff_03 (``make eco-part-final``); the engine top
re-assembled on the ECO'd partition's views (``make eco-top-final``); flat
timing of the ECO'd engine and the whole sign-off of both ECO'd levels.
Scripts of commit ``1f3446f``.

.. image:: eco_01.png

The ECO'd partition, routed (M5 and M6 shown).

ECO
---

.. code-block:: text

   patch:   cells_added 461, registers_added 86, cells_removed 86, pins_moved 632, nets_unwired 204
   count:   added 540, resized 5, removed 86 against the original; (540 + 5) / 27,211 = 2.00% (limit 3%)
   frozen:  ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes

The 86 removed cells are gates of the frozen cones that the patch replaces
(32 inverters, 8 buffers and 46 other gates, by their masters in the frozen
DEF). That the ECO also adds 86 registers is a coincidence; an earlier
version of this record took the removed cells for those registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``attn_part-eco``
     - ``attn_engine-eco``
   * - Setup SS / hold FF (sign-off)
     - +28.5 ps / +10.9 ps
     - +29.3 ps / +8.4 ps
   * - Static drop
     - 0.581% (limit 1%)
     - 1.504% (limit 2%)
   * - Clock skew, slew at TT
     - 36.9 ps
     - 44.1 ps, 53.8 ps
   * - Mutants, all / control
     - 29 of 30 / 15 of 20
     - 27 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 100% / 99.6%
     - 100% / 99.8%
   * - Sign-off verdict
     - first run FAIL on ``record`` alone (no row yet); second run, with
       ``--record``, SIGNOFF PASS
     - FAIL on ``levels`` (the partition's first run said FAIL) and
       ``record``

Flat timing of the ECO'd engine (``make check-flat`` on the ECO'd builds):

.. code-block:: text

   corner mode   setup WNS  hold WNS   sinks        min ps  max ps skew ps  verdict
   slow   func        13.7      24.3   56676+144    478.8   533.4    54.6   PASS
   fast   func       331.1      10.1   56676+144    320.7   367.9    47.2   PASS
   slow   shift      516.2      24.3   56676+144    478.8   533.4    54.6   PASS
   fast   shift      885.2      10.1   56676+144    320.7   367.9    47.2   PASS
   flat timing: PASS (4 runs), every partition pin within its budget

Every check of both ECO'd levels but ``record`` and the top's ``levels``
passed in their first whole runs. The partition's run was repeated with
``--record`` and gave ``SIGNOFF PASS attn_part-eco: 29 passed``; the top's
was not repeated, so its ``levels`` and ``record`` stand open
(signoff/pending).

Not run
-------

``make signoff`` from a clean checkout with the ECO steps, the hand-off
views of the ECO'd levels and ``signoff run --release`` of any
configuration.
