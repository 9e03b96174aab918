Lane skew at the MAC pins
=========================

This record is written by ``scripts/lane_skew.tcl`` (``make lane-skew``) for
run T35 of the top and run E6 of the partition, at commit
``e27e216a43a7``. It is regenerated rather than edited.

Each corner is timed in its own OpenSTA session on both levels' final
netlists, with the top's extracted parasitics and the partition's read once
for each of its four instances, under the functional constraints with
propagated clocks. Every ``rx_eventN`` bit is followed from its pin to its
capture flop, and every timed ``tx_recordN`` bit from its launch flop to its
pin. Lane skew is the spread of data arrival less ``rx_fclkN`` arrival over
the port's 72 capture flops, at setup or at hold, whichever is wider.
Insertion is the late arrival of ``rx_fclkN`` at those flops.

.. list-table:: Receive (ps), limits 150 ps insertion and 40 ps lane skew
   :header-rows: 1
   :widths: 8 8 12 12 12 24 24

   * - port
     - corner
     - insertion, least
     - insertion, most
     - lane skew
     - setup slack (bit)
     - hold slack (bit)
   * - 0
     - SS
     - 134.3
     - 143.8
     - 9.7
     - +891.5 (``rx_event0[61]``)
     - +40.1 (``rx_event0[36]``)
   * - 0
     - FF
     - 76.5
     - 86.3
     - 9.6
     - +910.4 (``rx_event0[54]``)
     - +45.7 (``rx_event0[36]``)
   * - 1
     - SS
     - 134.0
     - 143.5
     - 9.7
     - +891.2 (``rx_event1[61]``)
     - +40.3 (``rx_event1[36]``)
   * - 1
     - FF
     - 76.3
     - 86.1
     - 9.6
     - +910.2 (``rx_event1[54]``)
     - +45.9 (``rx_event1[36]``)
   * - 2
     - SS
     - 134.1
     - 143.6
     - 9.7
     - +891.3 (``rx_event2[61]``)
     - +40.2 (``rx_event2[36]``)
   * - 2
     - FF
     - 76.4
     - 86.2
     - 9.6
     - +910.4 (``rx_event2[54]``)
     - +45.7 (``rx_event2[36]``)
   * - 3
     - SS
     - 134.0
     - 143.6
     - 9.6
     - +891.2 (``rx_event3[61]``)
     - +40.3 (``rx_event3[36]``)
   * - 3
     - FF
     - 76.3
     - 86.1
     - 9.6
     - +910.2 (``rx_event3[54]``)
     - +45.9 (``rx_event3[36]``)

The setup and hold slacks are taken against the MAC's budget of
640 ps and 90 ps after the ``rx_fclkN`` edge at the pins.

.. list-table:: Transmit (ps), every record bit against the ``tx_fclkN`` edge at the pins
   :header-rows: 1
   :widths: 8 8 16 22 22 12 12

   * - port
     - corner
     - tx_fclkN after rx_fclkN
     - earliest change (bit)
     - latest change (bit)
     - setup slack
     - hold slack
   * - 0
     - SS
     - 226.1 to 265.0
     - -23.8 (``tx_record0[19]``)
     - +37.3 (``tx_record0[6]``)
     - +14.7
     - +28.2
   * - 0
     - FF
     - 133.4 to 154.5
     - -15.3 (``tx_record0[23]``)
     - +20.4 (``tx_record0[6]``)
     - +31.6
     - +36.7
   * - 1
     - SS
     - 225.8 to 264.7
     - -23.9 (``tx_record1[19]``)
     - +37.2 (``tx_record1[6]``)
     - +14.8
     - +28.1
   * - 1
     - FF
     - 133.2 to 154.3
     - -15.3 (``tx_record1[23]``)
     - +20.3 (``tx_record1[6]``)
     - +31.7
     - +36.7
   * - 2
     - SS
     - 226.0 to 264.9
     - -23.8 (``tx_record2[19]``)
     - +37.2 (``tx_record2[6]``)
     - +14.8
     - +28.2
   * - 2
     - FF
     - 133.4 to 154.5
     - -15.3 (``tx_record2[23]``)
     - +20.3 (``tx_record2[6]``)
     - +31.7
     - +36.7
   * - 3
     - SS
     - 225.9 to 264.8
     - -23.9 (``tx_record3[19]``)
     - +37.1 (``tx_record3[6]``)
     - +14.9
     - +28.1
   * - 3
     - FF
     - 133.3 to 154.4
     - -15.4 (``tx_record3[23]``)
     - +20.2 (``tx_record3[6]``)
     - +31.8
     - +36.6

A change before the edge is negative. The check keeps 8 ps of
``tx_fclkN`` uncertainty out of the 60 ps window and credits the clock path
that the launch flops share with ``tx_fclkN``. Bits 3 to 1 are tied to 0 in
the partition and have no path.

Every port meets its limits at both corners.
