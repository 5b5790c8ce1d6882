Configuration packet model of release 1.1
=========================================

``make model MODEL_THREADS=3`` ran on the model files of commit c7e53c4, with
rumur 2025.02.02-1 from Debian (``apt-get install rumur``) and each verifier
compiled with ``-O2 -mcx16``. The configuration packet model now carries the
release 1.1 decoder: the shared buffer as a ring of ``MAX_LENGTH`` entries
with their marks, ``held_check``, ``check_held``, ``held_words``, ``align``
and the issuing stage's rotations. The sender can abandon a packet of
``MAX_LENGTH`` data words after its header or any of its data words and send
flush words after its last packet. The constant ``RELEASE`` selects the 1.0
or the 1.1 rule. The whole target took about 5 minutes and ended
``model: PASS``.

.. code-block:: text

   model link_order: PASS, 4058570 states, 15753435 rules fired in 155s. (155 s)
   model config_packet: PASS, 621242 states, 4185212 rules fired in 6s. (6 s)
   model config_packet-wide: PASS, 1654220 states, 13952569 rules fired in 18s. (18 s)
   model config_packet-fault5: PASS, the bad rule is caught (a packet sent whole after an abandoned one is not committed) after 49461 states, 281363 rules fired in 0s.
   model config_packet-fault6: PASS, the bad rule is caught (the flush words leave the receiving stage inside a packet) after 65248 states, 347318 rules fired in 1s.
   model config_packet-fault7: PASS, the bad rule is caught (the receiving stage takes another word from the link) after 764599 states, 5393770 rules fired in 14s.
   model: PASS

The negative run 5 is the 1.0 rule itself (``RELEASE=10``). Its shortest trace
abandons packet 0 after its header and sends packets 1 and 2 whole. The 1.0
rule takes packet 1 as packet 0's data and packet 2's header as its check
word, and loses both. On the 1.1 rule packet 1 is committed. Run 6 sends one
flush word too few (``FLUSH_WORDS=3`` at three entries) and run 7 holds a
failed packet's header again, which loops without taking a link word. The
older negative runs 1 to 4 of this model and 1 to 5 of ``link_order`` are
still caught with their expected errors.

At three entries no held buffer word can follow a packet that passes, since
its header, data word and check word fill the ring, so the model also runs at
four entries (``wide``). Without the rotation after the commit the model
passes at three entries and fails at four. This mutant and six others of the
ring (a rotation too many, marks lost in three ways, a failed link check word
not held, a passing check word rotated) were run by hand on copies of the
model, and each was caught at four entries. Those copies are not part of
``make model``.

The model leaves out the 16-entry buffer, the 17 and 17 *N* cycle costs, the
count of discarded packets and cycles on the link side. The stripe bench
covers those.

.. list-table::
   :header-rows: 1

   * - Model
     - States, release 1.0 (run 031)
     - States, release 1.1
   * - ``config_packet``
     - 15,377
     - 621,242 (three entries), 1,654,220 (four)
   * - ``link_order``
     - 4,058,570
     - 4,058,570
