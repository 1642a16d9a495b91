Worst paths of release 3.0's sign-off
=====================================

These are the ten worst setup paths at SS and the ten worst hold paths at FF of release 3.0's layout (run 41), in both modes, on sign-off's own parasitics, with ``clk`` at 1.0 ns. ``make r30-worst-paths`` made them with ``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py`` within run 41, and its worst slacks equal sign-off's own figures to 0.01 ps.

Release 2.1's ten worst setup paths at 1.111 ns (``worst_paths_2_1.rst``) were nine admission loops and one AHB write path, from +30.7 to +37.2 ps. Release 3.0's ten at 1.0 ns are five AHB write paths from ``ahb_hwdata[0]`` to ``vc_reserve``, ``ready`` and ``error_response``, from +42.7 to +48.0 ps, and five admission loops from ``surplus_vc`` to ``surplus_vc``, ``owed_vc`` and ``free_slots``, from +44.0 to +48.5 ps. The same two kinds of path bind both releases, with 7 ps (AHB) and 13 ps (admission) more slack in release 3.0 at a period 111 ps shorter. The AHB paths carry two hold buffers (``doc/release_3_0.rst``).

.. list-table:: Worst slacks
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
   * - func
     - SS
     - 42.67
     - 29.85
     - 42.67
     - 29.85
   * - func
     - FF
     - 201.92
     - 13.19
     - 201.92
     - 13.19
   * - shift
     - SS
     - 6604.63
     - 29.85
     - 6604.63
     - 29.85
   * - shift
     - FF
     - 6760.77
     - 13.19
     - 6760.77
     - 13.19

.. list-table:: Setup at SS, mode func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[31]``
     - 42.7
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.ready``
     - 44.0
     - AHB pins to AHB registers
     - pins to configuration
     - 15 (1)
   * - ``port4.admission.vc[0].surplus_vc[8]``
     - ``port4.admission.vc[6].surplus_vc[0]``
     - 44.0
     - admission 4 (mc1)
     - admission loop
     - 32 (0)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[24]``
     - 47.2
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[28]``
     - 47.3
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)
   * - ``port4.admission.vc[3].surplus_vc[8]``
     - ``port4.admission.vc[0].owed_vc[6]``
     - 47.9
     - admission 4 (mc1)
     - admission loop
     - 28 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[30]``
     - 48.0
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)
   * - ``port3.admission.vc[7].surplus_vc[8]``
     - ``port3.admission.free_slots[6]``
     - 48.0
     - admission 3 (mc0)
     - admission loop
     - 30 (3)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[15]``
     - 48.0
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)
   * - ``port4.admission.vc[0].surplus_vc[8]``
     - ``port4.admission.vc[1].surplus_vc[7]``
     - 48.5
     - admission 4 (mc1)
     - admission loop
     - 31 (0)

.. list-table:: Hold at FF, mode func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``port3.buffer.read_data[42]``
     - ``port3.buffer.link[109].link_entry[2]/SI``
     - 13.2
     - buffer 3 (mc0)
     - scan hop, RD to BW
     - 0 (0)
   * - ``output4.vc_data[0]``
     - ``output4.tx_vc[0]``
     - 13.2
     - output 4 (mc1)
     - RD to TX
     - 1 (0)
   * - ``output4.eop_data``
     - ``output4.tx_eop``
     - 13.3
     - output 4 (mc1)
     - RD to TX
     - 1 (0)
   * - ``mc1_rx_data[4]``
     - ``port4.input.receive_data[4]``
     - 13.9
     - mc1 pins to input 4 (mc1)
     - pins to RX
     - 3 (0)
   * - ``port1.buffer.vc[1].head_vc[3]``
     - ``allocator.age.head[7].age[0]/SI``
     - 14.3
     - buffer 1 (ll1) to allocator
     - scan hop, SA to SA age
     - 1 (0)
   * - ``port2.buffer.link[89].link_entry[0]``
     - ``port2.buffer.write_data[7]/SI``
     - 14.4
     - buffer 2 (tw)
     - scan hop, BW to RC
     - 1 (0)
   * - ``output1.tx_data[47]``
     - ``port1.buffer.read_data[86]/SI``
     - 14.5
     - output 1 (ll1) to buffer 1 (ll1)
     - scan hop, TX to RD
     - 0 (0)
   * - ``output2.tx_data[127]``
     - ``output2.tx_data[125]/SI``
     - 14.7
     - output 2 (tw)
     - scan hop, TX
     - 0 (0)
   * - ``port4.input.receive_data[73]``
     - ``port4.buffer.write_data[73]``
     - 15.0
     - input 4 (mc1) to buffer 4 (mc1)
     - RX to RC
     - 1 (0)
   * - ``port3.input.vc[6].in_packet_vc``
     - ``ahb_regs.route_table[115]/SI``
     - 15.1
     - input 3 (mc0) to AHB registers
     - scan hop, RC to configuration
     - 1 (0)

.. list-table:: Setup at SS, mode shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[31]``
     - 6604.6
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.ready``
     - 6606.0
     - AHB pins to AHB registers
     - pins to configuration
     - 15 (1)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[24]``
     - 6609.2
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[28]``
     - 6609.2
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[30]``
     - 6609.9
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[15]``
     - 6610.0
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[23]``
     - 6612.4
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[51]``
     - 6613.3
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[21]``
     - 6613.4
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[49]``
     - 6613.9
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (1)

.. list-table:: Hold at FF, mode shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``port3.buffer.read_data[42]``
     - ``port3.buffer.link[109].link_entry[2]/SI``
     - 13.2
     - buffer 3 (mc0)
     - scan hop, RD to BW
     - 0 (0)
   * - ``output4.vc_data[0]``
     - ``output4.tx_vc[0]``
     - 13.2
     - output 4 (mc1)
     - RD to TX
     - 1 (0)
   * - ``output4.eop_data``
     - ``output4.tx_eop``
     - 13.3
     - output 4 (mc1)
     - RD to TX
     - 1 (0)
   * - ``port1.buffer.vc[1].head_vc[3]``
     - ``allocator.age.head[7].age[0]/SI``
     - 14.3
     - buffer 1 (ll1) to allocator
     - scan hop, SA to SA age
     - 1 (0)
   * - ``port2.buffer.link[89].link_entry[0]``
     - ``port2.buffer.write_data[7]/SI``
     - 14.4
     - buffer 2 (tw)
     - scan hop, BW to RC
     - 1 (0)
   * - ``output1.tx_data[47]``
     - ``port1.buffer.read_data[86]/SI``
     - 14.5
     - output 1 (ll1) to buffer 1 (ll1)
     - scan hop, TX to RD
     - 0 (0)
   * - ``output2.tx_data[127]``
     - ``output2.tx_data[125]/SI``
     - 14.7
     - output 2 (tw)
     - scan hop, TX
     - 0 (0)
   * - ``port4.input.receive_data[73]``
     - ``port4.buffer.write_data[73]``
     - 15.0
     - input 4 (mc1) to buffer 4 (mc1)
     - RX to RC
     - 1 (0)
   * - ``port3.input.vc[6].in_packet_vc``
     - ``ahb_regs.route_table[115]/SI``
     - 15.1
     - input 3 (mc0) to AHB registers
     - scan hop, RC to configuration
     - 1 (0)
   * - ``port1.buffer.write_data[123]``
     - ``port1.input.receive_data[126]/SI``
     - 15.2
     - buffer 1 (ll1) to input 1 (ll1)
     - scan hop, RC to RX
     - 0 (0)
