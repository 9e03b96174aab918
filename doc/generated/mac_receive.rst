.. list-table:: Receive window at the pins (ps from the ``rx_fclkN`` rising edge, runs T35 and E6)
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - port
     - corner
     - setup before the edge
     - hold after the edge
     - setup margin
     - hold margin
   * - 0
     - SS
     - 68.5
     - 49.9
     - +891.5
     - +40.1
   * - 0
     - FF
     - 49.6
     - 44.3
     - +910.4
     - +45.7
   * - 1
     - SS
     - 68.8
     - 49.7
     - +891.2
     - +40.3
   * - 1
     - FF
     - 49.8
     - 44.1
     - +910.2
     - +45.9
   * - 2
     - SS
     - 68.7
     - 49.8
     - +891.3
     - +40.2
   * - 2
     - FF
     - 49.6
     - 44.3
     - +910.4
     - +45.7
   * - 3
     - SS
     - 68.8
     - 49.7
     - +891.2
     - +40.3
   * - 3
     - FF
     - 49.8
     - 44.1
     - +910.2
     - +45.9

