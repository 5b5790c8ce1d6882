Release 1.1 bench on both decoders
==================================

The release 1.1 bench is the patch ``eco/decoder_resync/tb.patch`` on the
stripe bench. Its packet reference follows the 1.1 rule: a failed packet's
data words and then its check word are held and read before the next link
word, and a held check word is discarded while hunting. Around a link or core
reset in the middle of a re-reading it keeps only what was surely checked
before the reset. Each marker word's discarded count is also checked against
the change since the marker before it. The design file keeps its twelve runs,
so the new cases run at the end of ``test=config`` (watchdog 80 us instead of
40 us), and ``+test=resync`` runs them alone.

Each case writes ``MASK0`` of one tile with a value not used before, so the
tile's binding in a later frame shows whether the packet was committed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cases
     - Frame observed
   * - packets of 1, 2, 3 and 16 data words abandoned after 0 to *N* words,
       then a whole packet, its header at every position including the check
       position (26 cases)
     - 43, 45, 47, 49
   * - a corrupted data word and the packet sent again; two whole packets among
       held words with more held words after them; a packet across the failed
       packet's check position; a failed packet of 16 data words
     - 49
   * - a false header among held data words whose span covers the next header
     - 51
   * - the next header on the check position of a false header of length 1
       (from the configuration packet model, run 035)
     - 53
   * - nested failures checked against a held data word, the held check word
       and a link word
     - 55
   * - a packet waiting behind a 16-word packet abandoned after 2 words, then
       the 17 flush words
     - 57, 59
   * - re-reading cost, failed packets back to back
     - 61
   * - a link reset and a core reset 45 ns into a long re-reading, each with a
       packet offered at the first edge after the reset ends
     - 63 and later

On release 1.0.1's RTL (``make eco-bench-base``, the bench patch alone) the
sign-off's bench check fails in ``test=config`` alone, with 84 errors, all
after the new cases start. The first is

.. code-block:: text

   [17022.8 ns] ERROR hit from tile 5 pixel 5 in frame 43, where that pixel is not bound

Every group above fails there, with a tile bound to the wrong pixel, a wrong
discarded count (for example "discarded_packets 34, expected 36" for the
model's case), or "dlink word 10 after a failed check word is taken while
held words are read". Seven sub-cases cannot fail on 1.0.1, since the rule
gives them the 1.0 outcome: the four headers in a check position, the
corrupted word and its resend, and the waiting packet before the flush words.
The other eleven runs pass on 1.0.1. The ECO's sign-off configuration keeps
this as a fault (``decoder_of_release_101``): the 1.0.1 decoder in the
patched copy must fail the bench.

On the patched RTL (``signoff run signoff/stripe_eco.toml --only
lock,design,bench``) every run passes, 16 of 16 bench items, in 14.5 s for all
runs (1.0.1's bench: 11.9 s). The eleven runs other than ``test=config`` give
logs equal line for line to the 1.0 bench on 1.0.1, and the same digest of
the link ports over every link cycle, which the bench now prints. The
workload's figures do not change: slot fill 99.83%, rebinding 42 cycles,
power window 1,776.5 to 5,634.5 ns, 6,035 cycles.

Expected outcomes that changed from the 1.0 bench:

* ``test=config``: the truncated packet's words now hold two packets that are
  committed (``0xA5FF0401``, ``BIND_THRESHOLD`` 3, and ``0xA5C30501``,
  ``WINDOW`` 40). The header on the check position (``MASK3``) is still lost.
  The discarded count (1) and the final registers do not change, since later
  packets write the same registers. The bad check word ``0xA5FF0508`` is a
  valid header and is now discarded as a held check word, with the same
  outcome.
* ``test=random +seed=5``: one ``BIND_THRESHOLD`` packet is found among held
  words, so the run's summary counts 8 packets applied instead of 7.

Re-reading cost measured by the bench against the interface's bounds:

.. list-table::
   :header-rows: 1

   * - Stream
     - Measured (cycles)
     - Bound
   * - 1-word packets, no header among the held words
     - 16.9
     - 17
   * - 16-word packet, no header among the held words
     - 16.9
     - 17
   * - 5-word packets holding a header of each shorter length
     - 85.0
     - 85
   * - 16-word packet holding a header of each shorter length
     - 271.3
     - 272

Each stream is also held to 18 cycles for each link word. Not run yet: the
bench on the ECO's netlist. The bench allows 9 link words after the last word
read, where the interface states an 8-word FIFO, because 1.0.1 also takes 9
during an issue. Where the ninth word waits was not traced. The bench-fault
messages of the reset cases were not seen to fire.
