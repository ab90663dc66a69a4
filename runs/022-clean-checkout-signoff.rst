=====================================================
Run 022: ``make signoff`` from an empty build folder
=====================================================

The machine that held the build folder was replaced, so every result was
built again. ``make signoff`` was started at commit 1b1c2e6 on an empty build
folder, at 15:54, with the lane on 8 threads and the top on 12. The commit
changed only the order of the sign-off steps in the Makefile. The lane's
sign-off (3 jobs) and its own checks now run beside the top's flow, and the
top's sign-off waits for both.

The lane
--------

The lane's flow ran from synthesis to GDS in 2 h 52 min. Detailed routing
ended with no violation. The final database and GDS are the same bytes as
run 019's:

.. list-table::
   :header-rows: 1

   * - file
     - run 019 (MD5)
     - run 022 (MD5)
   * - ``6_final.odb``
     - ``beda1979``
     - ``beda1979``
   * - ``6_final.gds``
     - ``b5f90140``
     - ``b5f90140``

The lane's sign-off read:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS d2c_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lane's sign-off ran in 3,209 s on 3 jobs beside the top's flow.

The lane's own checks then passed (``checks: PASS: d2c_lane``), at 19:57.

The top
-------

The top's flow started at 18:49 on the lane's final views and had finished
detailed routing, and was in its ECO stage, at 20:15, when this record was
written. The session stopped that run. The stage stamps are taken from file
contents, so ``make signoff`` at the same path goes on from the top's ECO.

Not done in this run
--------------------

- The top's sign-off and own checks, ``signoff run --release`` at each level
  and ``make handoff``. Release 1.0 waits for them.
