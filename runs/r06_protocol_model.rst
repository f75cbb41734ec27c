..  ---------------------------------------------------------------------------
..  r06_protocol_model.rst  Protocol model of the lane elastic buffer
..  ---------------------------------------------------------------------------

=====================================
R06 Protocol Model of the Lane Buffer
=====================================

The elastic buffer of one lane, with its two Gray pointers, the two-flop
synchronizers on both sides and the retrain handshake, was modelled before
the link's handshake was frozen (``model/murphi/lane_buffer.m``, run by
``make model``). The model lets every synchronized pointer bit resolve old or
new and the two clocks interleave freely. It checks that no entry is read
unless it was written since the retrain, that words leave in order, that
neither side sees a pointer distance over 8 or a pointer that moves back, and
that the handshake always completes.

The model failed on the handshake order first written down, in which the
core cleared its read pointer on the same edge as the retrain request:

.. code-block:: text

   The lane has written 7 words and the core has read all 7. The core clears
   its read pointer to 0 with the request. The lane's synchronizer shows the
   0 one lane edge before the request arrives, the lane writes word 7 with
   one word in the buffer, computes a distance of 8 - 0 = 8 and flags an
   overflow.

The link now clears the read pointer only when the lane's acknowledge shows
the lane in reset (commit 5759616). The link unit bench got retrain runs with
the buffer empty, nearly empty and nearly full, and a check that the pointer
never moves other than one Gray step while the lane writes. Those runs fail on
the old order (1 to 12 pointer jumps per lane) and pass on the new one.

====================================  ====================  ================
Variant                               States                Result
====================================  ====================  ================
Handshake as built                    435,897               no error
Lane side reset alone                 --                    fails, as it must
Pointer cleared with the request      --                    fails, as it must
====================================  ====================  ================

The model leaves out the word contents, word alignment, the deskew, the
release offset and the overflow flag's path to the core. It runs in about a
minute on 4 threads.
