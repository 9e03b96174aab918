.. list-table:: Change of each record bit (ps from the ``tx_fclkN`` rising edge, worst of the four ports, runs T35 and E6)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - bit
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
   * - 39
     - -12.1
     - +22.9
     - -8.0
     - +10.7
   * - 38
     - -5.1
     - +32.0
     - -3.9
     - +15.7
   * - 37
     - -19.9
     - +17.0
     - -12.2
     - +6.0
   * - 36
     - -19.0
     - +18.0
     - -11.9
     - +6.3
   * - 35
     - -19.6
     - +17.3
     - -12.1
     - +6.0
   * - 34
     - -21.3
     - +15.8
     - -13.2
     - +5.2
   * - 33
     - -20.5
     - +16.8
     - -12.9
     - +5.5
   * - 32
     - -20.3
     - +16.4
     - -12.9
     - +5.1
   * - 31
     - -22.3
     - +14.0
     - -14.0
     - +3.9
   * - 30
     - -19.5
     - +17.2
     - -12.8
     - +5.1
   * - 29
     - -22.1
     - +14.1
     - -14.2
     - +3.6
   * - 28
     - -22.9
     - +13.2
     - -14.7
     - +2.9
   * - 27
     - -23.1
     - +12.8
     - -15.0
     - +2.5
   * - 26
     - -19.7
     - +17.2
     - -13.5
     - +4.3
   * - 25
     - -20.4
     - +15.7
     - -14.0
     - +3.5
   * - 24
     - -22.2
     - +13.8
     - -14.9
     - +2.6
   * - 23
     - -22.8
     - +13.1
     - -15.4
     - +2.0
   * - 22
     - -21.9
     - +14.1
     - -14.5
     - +3.0
   * - 21
     - -22.7
     - +13.4
     - -14.8
     - +2.9
   * - 20
     - -20.5
     - +15.9
     - -13.3
     - +4.5
   * - 19
     - -23.9
     - +11.1
     - -15.1
     - +2.4
   * - 18
     - -20.3
     - +16.3
     - -12.6
     - +5.4
   * - 17
     - -19.2
     - +17.7
     - -11.9
     - +6.4
   * - 16
     - -17.2
     - +20.2
     - -10.4
     - +8.1
   * - 15
     - -18.1
     - +20.6
     - -10.7
     - +8.5
   * - 14
     - -17.1
     - +20.7
     - -10.2
     - +8.6
   * - 13
     - -17.7
     - +19.8
     - -10.2
     - +8.6
   * - 12
     - -16.4
     - +21.7
     - -9.5
     - +9.5
   * - 11
     - -18.3
     - +19.2
     - -10.3
     - +8.5
   * - 10
     - -2.7
     - +35.2
     - -1.4
     - +18.8
   * - 9
     - -2.5
     - +35.4
     - -1.1
     - +19.0
   * - 8
     - -0.8
     - +37.3
     - -0.3
     - +20.0
   * - 7
     - -2.5
     - +35.5
     - -1.1
     - +19.3
   * - 6
     - -0.7
     - +37.3
     - -0.2
     - +20.4
   * - 5
     - -1.7
     - +36.4
     - -0.5
     - +19.9
   * - 4
     - -2.7
     - +35.2
     - -1.0
     - +19.3
   * - 3
     - constant 0
     - ---
     - constant 0
     - ---
   * - 2
     - constant 0
     - ---
     - constant 0
     - ---
   * - 1
     - constant 0
     - ---
     - constant 0
     - ---
   * - 0
     - -8.0
     - +28.6
     - -3.9
     - +16.1

