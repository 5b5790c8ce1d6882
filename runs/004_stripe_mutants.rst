Stripe mutants
==============

``signoff run signoff/stripe.toml --only mutants,coverage -j 4`` at
``LANES`` = 16 (commit f220f45, 21 minutes) passed coverage and failed the
mutant bar over all modules:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 97 s
   FAIL  mutants      1 of 2 items passed, 1257 s
           fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

Most survivors sit inside the tiles, which the stripe bench sees only through
the output words: the tile's blank-close strobe, the merge's round-robin
pointer, a tile write taken as a commit, the ranker's tie selection and
extraction, and a lane's queue-full compare. Others need the test inputs:
the link reset synchroniser's ``test_mode`` bypass and a clock gate's test
enable. The draw and the design stay as they are; the stripe bench gets runs
that reach these cases, and the item stands in ``signoff/pending`` until it
passes.
