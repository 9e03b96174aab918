.. list-table:: Record window at the pins (ps from the ``tx_fclkN`` rising edge, runs T35 and E6)
   :header-rows: 1
   :widths: 8 8 16 22 22 12 12

   * - port
     - corner
     - tx_fclkN after rx_fclkN
     - earliest change (bit)
     - latest change (bit)
     - setup margin
     - hold margin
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

