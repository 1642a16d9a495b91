Worst paths of the final sign-off
=================================

These are the ten worst setup paths at SS and the ten worst hold paths at FF of layout run 21, in both modes, on sign-off's own parasitics. ``make worst-paths`` made the tables below with ``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py``, after the sign-off run of ``make signoff``. Its worst slacks equal sign-off's own figures to 0.01 ps. The units and stages come from the hierarchy and the register names, with the stages of the specification.

Setup, mode ``func``. Five of the ten paths run from a receive register's destination bits through the route-table lookup and its compare into an owed-credit count of the admission unit, and the other five from a VC's surplus count through the pool's free count into ``free_slots``. Both are the admission loop, which ends in a chain of five to nine full adders. What would be tried next is a routed flag per route-table entry, written with the table, so that the lookup becomes a one-bit selection, and a carry-save form of the free count.

Hold, mode ``func``. Six of the ten are scan hops, at 14.7 to 15.0 ps. The worst (13.8 ps) is the read address into ``mc1``'s low macro, two are receive data into the write data registers, and one is ``ahb_hwrite`` into the AHB slave. None misses, and hold repair has left them at its target. What would be tried next to save hold buffers is to order the clock leaves of each chain by clock arrival as well as by place, so that each hop runs from a later leaf to an earlier one.

Setup, mode ``shift``. Every path runs from ``ahb_hwdata[0]`` (3 ns input delay in that mode) into the AHB registers, with over 6.5 ns to spare, so nothing is needed.

Hold, mode ``shift``. Nine of the ten are the paths of mode ``func``, as the scan clock reaches the registers through the same tree. In place of the AHB input, a scan hop from input 4 to buffer 3 comes tenth.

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
     - 43.03
     - 29.24
     - 43.02
     - 29.24
   * - func
     - FF
     - 268.17
     - 13.77
     - 268.17
     - 13.77
   * - shift
     - SS
     - 6529.20
     - 29.24
     - 6529.20
     - 29.24
   * - shift
     - FF
     - 6715.73
     - 13.77
     - 6715.73
     - 13.77

.. list-table:: Setup at SS, mode func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``port2.input.receive_data[3]``
     - ``port2.admission.vc[1].owed_vc[7]``
     - 43.0
     - input 2 (tw) to admission 2 (tw)
     - RX to admission loop
     - 24 (5)
   * - ``port1.admission.vc[5].surplus_vc[0]``
     - ``port1.admission.free_slots[3]``
     - 47.3
     - admission 1 (ll1)
     - admission loop
     - 30 (8)
   * - ``port2.input.receive_data[1]``
     - ``port2.admission.vc[7].owed_vc[7]``
     - 50.5
     - input 2 (tw) to admission 2 (tw)
     - RX to admission loop
     - 24 (6)
   * - ``port1.admission.vc[5].surplus_vc[0]``
     - ``port1.admission.free_slots[5]``
     - 50.7
     - admission 1 (ll1)
     - admission loop
     - 30 (8)
   * - ``port4.input.receive_data[5]``
     - ``port4.admission.vc[5].owed_vc[6]``
     - 51.0
     - input 4 (mc1) to admission 4 (mc1)
     - RX to admission loop
     - 24 (7)
   * - ``port4.input.receive_data[5]``
     - ``port4.admission.vc[1].owed_vc[6]``
     - 51.1
     - input 4 (mc1) to admission 4 (mc1)
     - RX to admission loop
     - 25 (7)
   * - ``port3.input.receive_data[5]``
     - ``port3.admission.vc[5].owed_vc[7]``
     - 51.4
     - input 3 (mc0) to admission 3 (mc0)
     - RX to admission loop
     - 24 (6)
   * - ``port4.admission.vc[5].surplus_vc[6]``
     - ``port4.admission.free_slots[1]``
     - 51.8
     - admission 4 (mc1)
     - admission loop
     - 29 (5)
   * - ``port0.admission.vc[6].surplus_vc[0]``
     - ``port0.admission.free_slots[6]``
     - 53.1
     - admission 0 (ll0)
     - admission loop
     - 30 (9)
   * - ``port1.admission.vc[5].surplus_vc[0]``
     - ``port1.admission.free_slots[1]``
     - 55.0
     - admission 1 (ll1)
     - admission loop
     - 30 (8)

.. list-table:: Hold at FF, mode func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``port4.buffer.read_slot[4]``
     - ``port4.buffer.sram_low.macro``
     - 13.8
     - buffer 4 (mc1) to macro 4 (mc1)
     - SA to BR
     - 2 (0)
   * - ``port0.input.receive_data[18]``
     - ``port0.buffer.write_data[18]``
     - 14.4
     - input 0 (ll0) to buffer 0 (ll0)
     - RX to RC
     - 1 (0)
   * - ``port0.buffer.link[67].link_entry[2]``
     - ``port0.buffer.link[71].link_entry[2]/SI``
     - 14.7
     - buffer 0 (ll0)
     - scan hop, BW
     - 1 (0)
   * - ``port0.input.receive_data[31]``
     - ``port0.buffer.write_data[31]``
     - 14.8
     - input 0 (ll0) to buffer 0 (ll0)
     - RX to RC
     - 1 (0)
   * - ``port1.buffer.fresh[0]``
     - ``port1.buffer.write_slot[0]/SI``
     - 14.8
     - buffer 1 (ll1)
     - scan hop, RC
     - 0 (0)
   * - ``port3.input.vc[2].packet_route_vc[1]``
     - ``port3.admission.vc[3].surplus_vc[1]/SI``
     - 14.8
     - input 3 (mc0) to admission 3 (mc0)
     - scan hop, RC to admission loop
     - 0 (0)
   * - ``port4.buffer.link[95].link_entry[8]``
     - ``port4.buffer.link[91].link_entry[4]/SI``
     - 14.9
     - buffer 4 (mc1)
     - scan hop, BW
     - 0 (0)
   * - ``ahb_hwrite``
     - ``ahb_regs.pending_write``
     - 15.0
     - AHB pins to AHB registers
     - pins to configuration
     - 3 (0)
   * - ``port1.buffer.link[53].link_entry[3]``
     - ``port1.input.receive_data[47]/SI``
     - 15.0
     - buffer 1 (ll1) to input 1 (ll1)
     - scan hop, BW to RX
     - 0 (0)
   * - ``port1.buffer.link[44].link_entry[8]``
     - ``port1.buffer.link[42].link_entry[7]/SI``
     - 15.0
     - buffer 1 (ll1)
     - scan hop, BW
     - 0 (0)

.. list-table:: Setup at SS, mode shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.ready``
     - 6529.2
     - AHB pins to AHB registers
     - pins to configuration
     - 16 (2)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[16]``
     - 6529.6
     - AHB pins to AHB registers
     - pins to configuration
     - 18 (2)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[43]``
     - 6530.1
     - AHB pins to AHB registers
     - pins to configuration
     - 19 (2)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[47]``
     - 6530.3
     - AHB pins to AHB registers
     - pins to configuration
     - 19 (2)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[46]``
     - 6530.6
     - AHB pins to AHB registers
     - pins to configuration
     - 19 (2)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[48]``
     - 6531.0
     - AHB pins to AHB registers
     - pins to configuration
     - 19 (2)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[17]``
     - 6531.4
     - AHB pins to AHB registers
     - pins to configuration
     - 18 (2)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[4]``
     - 6531.4
     - AHB pins to AHB registers
     - pins to configuration
     - 19 (2)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[5]``
     - 6531.5
     - AHB pins to AHB registers
     - pins to configuration
     - 19 (2)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[1]``
     - 6531.5
     - AHB pins to AHB registers
     - pins to configuration
     - 19 (2)

.. list-table:: Hold at FF, mode shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``port4.buffer.read_slot[4]``
     - ``port4.buffer.sram_low.macro``
     - 13.8
     - buffer 4 (mc1) to macro 4 (mc1)
     - SA to BR
     - 2 (0)
   * - ``port0.input.receive_data[18]``
     - ``port0.buffer.write_data[18]``
     - 14.4
     - input 0 (ll0) to buffer 0 (ll0)
     - RX to RC
     - 1 (0)
   * - ``port0.buffer.link[67].link_entry[2]``
     - ``port0.buffer.link[71].link_entry[2]/SI``
     - 14.7
     - buffer 0 (ll0)
     - scan hop, BW
     - 1 (0)
   * - ``port0.input.receive_data[31]``
     - ``port0.buffer.write_data[31]``
     - 14.8
     - input 0 (ll0) to buffer 0 (ll0)
     - RX to RC
     - 1 (0)
   * - ``port1.buffer.fresh[0]``
     - ``port1.buffer.write_slot[0]/SI``
     - 14.8
     - buffer 1 (ll1)
     - scan hop, RC
     - 0 (0)
   * - ``port3.input.vc[2].packet_route_vc[1]``
     - ``port3.admission.vc[3].surplus_vc[1]/SI``
     - 14.8
     - input 3 (mc0) to admission 3 (mc0)
     - scan hop, RC to admission loop
     - 0 (0)
   * - ``port4.buffer.link[95].link_entry[8]``
     - ``port4.buffer.link[91].link_entry[4]/SI``
     - 14.9
     - buffer 4 (mc1)
     - scan hop, BW
     - 0 (0)
   * - ``port1.buffer.link[53].link_entry[3]``
     - ``port1.input.receive_data[47]/SI``
     - 15.0
     - buffer 1 (ll1) to input 1 (ll1)
     - scan hop, BW to RX
     - 0 (0)
   * - ``port1.buffer.link[44].link_entry[8]``
     - ``port1.buffer.link[42].link_entry[7]/SI``
     - 15.0
     - buffer 1 (ll1)
     - scan hop, BW
     - 0 (0)
   * - ``port4.input.vc[6].in_packet_vc``
     - ``port3.buffer.link[20].link_entry[1]/SI``
     - 15.0
     - input 4 (mc1) to buffer 3 (mc0)
     - scan hop, RC to BW
     - 1 (0)
