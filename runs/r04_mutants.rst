r04: mutants against the bench
==============================

The first mutant runs of the sign-off command on the bench of nine entries failed at the engine level:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 355 s
           fail all: 80 % (at least 85), 24 of 30 caught

The survivors showed that the runs used few of the 15 significance edges and few inverse-sigma values, so binning was barely exercised, and that nothing bounded how long bank conflicts and context credits may take.
The bench gained a ``bins`` run (every edge of both quantizers in use, tracks one below, on and one above each edge, every inverse-sigma bit, every engine and lane), cycle bounds in ``banks`` derived from one grant per bank per cycle and merged same-word reads, and a context-timing check in ``short``.
No design file changed.

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - cone_engine, before
     - 24
     - 17
   * - cone_engine, after
     - 28
     - 17
   * - btag_top, before
     - 28
     - 17
   * - btag_top, after
     - 28
     - 19

The survivors that remain change only which lane waits after a bank conflict, where a round-robin pointer starts, or logic that the spine never exercises (an empty seed in engine 0, a configuration register rewritten with its own value, a seed overwriting a context that has matched all its beats).
The specification, section Verification, lists each with its reason.
