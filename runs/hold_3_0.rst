Hold buffers of each layout by the first kind of pin, in this order, that the buffer's net reaches through further buffers.

.. list-table::
   :header-rows: 1

   * - ending on
     - release 2.0
     - release 3.0
   * - scan input
     - 2,198
     - 2,172
   * - register data
     - 1,613
     - 1,763
   * - macro input
     - 1,347
     - 1,377
   * - clock gate enable
     - 0
     - 0
   * - other logic
     - 17
     - 32
   * - output port
     - 0
     - 0
   * - all
     - 5,175
     - 5,344
