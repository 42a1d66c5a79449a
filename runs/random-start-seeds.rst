Random start, ten seeds
=======================

Under Verilator's random initial state (``+verilator+rand+reset+2``), seeds 2 and 5 of ten made the core-domain assertions fire at the first ``clk_core`` edge in release 1.0. The datapath reset synchronizer of the core is cleared on a falling edge of its input, and a random start can begin with that input already low, so the synchronizer keeps its random 1 until the first clock edge and the logic behind it is not reset before then. In silicon, and in a four-state simulation where the input goes from X to 0, the level holds the clear.

Commit 26e163a gives every core-domain assertion a reset-seen condition: a simulation-only flag set by the reset, which synthesis drops as unread. Commit 44327db puts the flag in a form that the sign-off command's RTL reader takes (design review P2).

The run used a scratch clone of commit 5a3c0be (RTL of release 1.1) with the lock applied, whose ``design.json`` had the bench runs replaced by ten seeds of one test, and ran ``signoff run --only design,bench -j 3`` once for ``+test=registers`` and once for ``+test=clocks``, each with ``+verilator+rand+reset+2 +verilator+seed+N`` for N from 1 to 10.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.0 RTL (frozen at cb3ae8c)
     - Release 1.1 RTL (commit 5a3c0be)
   * - ``+test=registers``, seeds 1 to 10
     - 8 of 10, seeds 2 and 5 fail on ``no_write_when_full`` (gearbox)
     - 10 of 10, bench 16 of 16 items
   * - ``+test=clocks``, seeds 1 to 10
     - 8 of 10, seeds 2 and 5 fail on ``no_write_when_full``
     - 10 of 10, bench 16 of 16 items

The sign-off bench itself runs one random start (``+test=rst`` with seed 3), which passed in both releases.
