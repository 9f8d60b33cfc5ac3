.. ===========================================================================
.. ci-10.rst : CI in a fresh clone after the disk was found full
.. ===========================================================================

====================================================
Run ci-10: CI in a fresh clone of commit 00e3bcc
====================================================

The CI run of the last landing failed after 200 s, and no output of it is
on record. At the start of this session the machine's disk had 0.4 GB free,
taken by build folders of earlier sessions, which would end any build part
way; they were removed. ``.ci/run`` now stops at once with a message of its
own where the build folder has under 20 GB free, and was seen to stop on a
demand of 100,000 GB:

.. code-block:: text

   ci: 78 GB free under build, 100000 GB needed
   ci: FAIL not enough disk space under build

``.ci/run`` then ran in a fresh clone of commit 00e3bcc with an empty
``build/`` and a new, empty HOME, while the B0 top's whole run finished
beside it. All 30 steps passed in 2,275 s (37 min 55 s with the clone's
set-up).

.. code-block:: text

   ci: 72 GB free under build, 20 GB needed
   ci: mutants-top            pass   771 s  build/ci/mutants-top.log
   ci: check-routed-top/a0    pass   417 s  build/ci/check-routed-top_a0.log
   ci: slack-top/a0           pass   280 s  build/ci/slack-top_a0.log
   ci: early-top/b0           pass   142 s  build/ci/early-top_b0.log
   ci: 2275 s in all
   30 passed, 0 failed

The A0 top's and the B0 pipe's timing steps are open on the pending list,
not failed (``ktex_top:slack``, ``ktex_pipe_b0:slack``). The clone's layouts
hash equal to those of the working build:

.. code-block:: text

   5855e2f41418aaaa  build/ktex_pipe/a0/6_final.def   (clone and working build)
   6f80044a9839f760  build/ktex_top/a0/6_final.def    (clone and working build)
   d332afd14da5b442  build/ktex_pipe/b0/6_final.def   (clone and working build)
   015fef1fe1e776d7  build/ktex_top/b0/3_place.def    (clone and working build)

The commits after 00e3bcc change records, documents and the tools' README
only. Not run in CI, and listed in ``make signoff``: B0's top routing, its
routed gate, timing and final proof.
