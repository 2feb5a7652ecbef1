Release 1.0
===========

Release 1.0 of ``limpkin`` is commit 43bfe11. In a fresh clone of that commit with an
empty ``build/``, ``make signoff THREADS=8`` rebuilt the block from synthesis to GDS, the
views and the picture, ran the sign-off command and the six own checks (run release-1,
about 26 minutes). From that build, ``signoff run signoff/limpkin.toml -j 8 --release``
then applied the release bars (run release-2, 24 minutes).

.. code-block:: text

   make signoff (release-1)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS limpkin: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff checks failed: none
   6 passed, 0 failed

   signoff run signoff/limpkin.toml -j 8 --release (release-2)
   PASS  rebuilt      3 of 3 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS limpkin: 30 passed; not applicable: frozen, antenna, levels, faults

The figures of both runs equal those of signoff-4 (``runs/closing_signoff.rst``): the
``record`` check found all 21 recorded figures of ``runs/signoff.csv`` within their
bounds, and the figure line of release-2 is the one of signoff-4. Neither run renewed
``runs/signoff.csv``. The views that release-1 built are equal to the committed ones in
``views/`` (``rebuilt``).

What stays open is listed in the README and, for the cell count, in ``signoff/pending``.
