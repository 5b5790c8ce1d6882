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
enable. The draw and the design stay as they are. The benches were given runs that
reach these cases: ranker passes in which every pixel leaves the extraction
from both ends and every tie quota is taken, a bound on the round-robin
merge, a core reset inside a blanked frame, a packet issued across a marker,
nine back-to-back packets that fill the configuration FIFO at every pointer,
a held status in the second slot, and a test-mode reset segment. Each new
check was seen to fail on the mutant it answers, or on a fault planted by
hand in a copy of the RTL. The rerun at ``LANES`` = 12 (commit 693fdc6,
``-j 4``) passed at both levels:

.. code-block:: text

   stripe: PASS  coverage     3 of 3 items passed, 78 s
   stripe: FAIL  mutants      2 of 3 items passed, 752 s
   stripe:         fail pending/*: nothing fails under the pending row stripe:mutants: remove the row
   tile:   PASS  coverage     3 of 3 items passed, 22 s
   tile:   PASS  mutants      2 of 2 items passed, 111 s

Both bars of the stripe passed (28 of 30 over all modules, 16 of 20 in
control logic, from ``mutants/mutants.csv``); the third item failed only on
the pending row, which was then removed (commit dcdefa0). The tile caught 30
of 30 and 19 of 20.

The stripe survivors left are a lane's status merge (two mutants), which the
stripe's blanking rule never lets happen and the tile bench covers; an
entry clock gate's inverted clock, which zero-delay simulation cannot see;
a blank strobe that is only read with an accepted marker; a ranker register
loaded at steps where its inputs do not change; and a relay clock gate's test
enable, which shows only with ``test_mode`` high, where the interface
defines no outputs.

========================= =============== ===============
Figure                    before (16)     after (12)
========================= =============== ===============
stripe, all modules       21 of 30        28 of 30
stripe, control logic     13 of 20        16 of 20
tile, all modules         27 of 30        30 of 30
tile, control logic       19 of 20        19 of 20
stripe mutant run time    1,257 s         752 s
========================= =============== ===============
