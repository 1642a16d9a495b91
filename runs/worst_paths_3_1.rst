Worst paths of release 3.1's sign-off
=====================================

These are the ten worst setup paths at SS and the ten worst hold paths at FF of release 3.1's layout (run 43), in both modes, on sign-off's own parasitics, with ``clk`` at 1.0 ns. ``make r31-worst-paths`` made the tables below with ``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py`` within run 43, and its worst slacks equal sign-off's own figures to 0.01 ps.

The worst setup path in mode ``func`` runs from the AHB address register to ``error_response`` (+43.8 ps). Seven are admission loops from ``class_applied`` and ``surplus_vc`` to ``owed_vc`` and ``free_slots``, from +46.7 to +50.5 ps, and two end at the output units' owner clock gates (+50.6 and +52.3 ps). Release 3.0's ten were five AHB write paths and five admission loops, from +42.7 to +48.5 ps (``worst_paths_3_0.rst``). None of these setup paths starts or ends at the stages that revision 3 clears or at its weight copy.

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
     - 43.80
     - 27.63
     - 43.80
     - 27.63
   * - func
     - FF
     - 206.79
     - 13.78
     - 206.79
     - 13.78
   * - shift
     - SS
     - 6608.62
     - 27.63
     - 6608.62
     - 27.63
   * - shift
     - FF
     - 6762.24
     - 13.78
     - 6762.24
     - 13.78

.. list-table:: Setup at SS, mode func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``ahb_regs.pending_address[1]``
     - ``ahb_regs.error_response``
     - 43.8
     - AHB registers
     - configuration
     - 25 (5)
   * - ``port0.admission.class_applied[1][0]``
     - ``port0.admission.vc[5].owed_vc[1]``
     - 46.7
     - admission 0 (ll0)
     - admission loop
     - 25 (2)
   * - ``port0.admission.class_applied[1][0]``
     - ``port0.admission.vc[5].owed_vc[3]``
     - 47.0
     - admission 0 (ll0)
     - admission loop
     - 25 (2)
   * - ``port0.admission.class_applied[1][0]``
     - ``port0.admission.vc[5].owed_vc[5]``
     - 48.7
     - admission 0 (ll0)
     - admission loop
     - 25 (2)
   * - ``port1.admission.vc[7].surplus_vc[8]``
     - ``port1.admission.free_slots[5]``
     - 49.5
     - admission 1 (ll1)
     - admission loop
     - 30 (6)
   * - ``port0.admission.class_applied[1][0]``
     - ``port0.admission.vc[5].owed_vc[2]``
     - 50.0
     - admission 0 (ll0)
     - admission loop
     - 25 (2)
   * - ``port0.admission.class_applied[1][0]``
     - ``port0.admission.vc[5].owed_vc[4]``
     - 50.2
     - admission 0 (ll0)
     - admission loop
     - 25 (2)
   * - ``port1.admission.vc[7].surplus_vc[8]``
     - ``port1.admission.free_slots[2]``
     - 50.5
     - admission 1 (ll1)
     - admission loop
     - 28 (2)
   * - ``output3.live``
     - ``output2.owner_gate``
     - 50.6
     - output 3 (mc0) to output 2 (tw)
     - SA, gate enable
     - 24 (1)
   * - ``port2.buffer.vc[1].head_vc[2]``
     - ``output4.owner_gate``
     - 52.3
     - buffer 2 (tw) to output 4 (mc1)
     - SA, gate enable
     - 24 (0)

.. list-table:: Hold at FF, mode func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``port1.buffer.link[100].link_entry[10]``
     - ``port1.buffer.link[71].link_entry[3]/SI``
     - 13.8
     - buffer 1 (ll1)
     - scan hop, BW
     - 0 (0)
   * - ``scan_in[0]``
     - ``port2.buffer.write_data[60]/SI``
     - 13.8
     - clock, reset and test pins to buffer 2 (tw)
     - scan hop, pins to RC
     - 2 (0)
   * - ``output3.credit_return[3]``
     - ``port3.buffer.vc[4].successor_vc[9]/SI``
     - 14.3
     - output 3 (mc0) to buffer 3 (mc0)
     - scan hop, credit pins to SA
     - 0 (0)
   * - ``port1.buffer.write_link[6]``
     - ``port1.buffer.write_slot[4]/SI``
     - 14.5
     - buffer 1 (ll1)
     - scan hop, RC
     - 0 (0)
   * - ``port0.buffer.vc[1].successor_vc[9]``
     - ``port0.buffer.vc[4].tail_vc[3]/SI``
     - 15.0
     - buffer 0 (ll0)
     - scan hop, SA to BW
     - 1 (0)
   * - ``port1.admission.credit[1]``
     - ``port1.buffer.link[4].link_entry[3]/SI``
     - 15.1
     - admission 1 (ll1) to buffer 1 (ll1)
     - scan hop, credit return to BW
     - 0 (0)
   * - ``port1.buffer.write_link[3]``
     - ``port4.admission.vc[6].owed_vc[7]/SI``
     - 15.2
     - buffer 1 (ll1) to admission 4 (mc1)
     - scan hop, RC to admission loop
     - 1 (0)
   * - ``port2.buffer.link[64].link_entry[0]``
     - ``port2.buffer.link[70].link_entry[1]/SI``
     - 15.4
     - buffer 2 (tw)
     - scan hop, BW
     - 1 (0)
   * - ``allocator.age.renewed[0]``
     - ``allocator.input[0].vc[0].other[2].g_upper.vc_first/SI``
     - 15.5
     - allocator
     - scan hop, SA age to SA
     - 0 (0)
   * - ``port4.buffer.link[49].link_entry[1]``
     - ``port4.buffer.link[49].link_entry[0]/SI``
     - 15.5
     - buffer 4 (mc1)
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
   * - ``rst_n``
     - ``ahb_regs.ready``
     - 6608.6
     - clock, reset and test pins to AHB registers
     - pins to configuration
     - 7 (0)
   * - ``rst_n``
     - ``ahb_regs.pending``
     - 6609.3
     - clock, reset and test pins to AHB registers
     - pins to configuration
     - 6 (0)
   * - ``ahb_hwdata[1]``
     - ``ahb_regs.error_response``
     - 6609.6
     - AHB pins to AHB registers
     - pins to configuration
     - 10 (0)
   * - ``ahb_hwdata[2]``
     - ``ahb_regs.vc_reserve[13]``
     - 6612.7
     - AHB pins to AHB registers
     - pins to configuration
     - 11 (0)
   * - ``ahb_hwdata[2]``
     - ``ahb_regs.vc_reserve[1]``
     - 6613.6
     - AHB pins to AHB registers
     - pins to configuration
     - 11 (0)
   * - ``ahb_hwdata[2]``
     - ``ahb_regs.class_reserve[24]``
     - 6613.7
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (0)
   * - ``ahb_hwdata[2]``
     - ``ahb_regs.class_reserve[21]``
     - 6614.2
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (0)
   * - ``ahb_hwdata[2]``
     - ``ahb_regs.class_reserve[25]``
     - 6614.4
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (0)
   * - ``ahb_hwdata[2]``
     - ``ahb_regs.class_reserve[26]``
     - 6614.7
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (0)
   * - ``ahb_hwdata[2]``
     - ``ahb_regs.vc_reserve[55]``
     - 6614.8
     - AHB pins to AHB registers
     - pins to configuration
     - 11 (0)

.. list-table:: Hold at FF, mode shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``port1.buffer.link[100].link_entry[10]``
     - ``port1.buffer.link[71].link_entry[3]/SI``
     - 13.8
     - buffer 1 (ll1)
     - scan hop, BW
     - 0 (0)
   * - ``scan_in[0]``
     - ``port2.buffer.write_data[60]/SI``
     - 14.2
     - clock, reset and test pins to buffer 2 (tw)
     - scan hop, pins to RC
     - 2 (0)
   * - ``output3.credit_return[3]``
     - ``port3.buffer.vc[4].successor_vc[9]/SI``
     - 14.3
     - output 3 (mc0) to buffer 3 (mc0)
     - scan hop, credit pins to SA
     - 0 (0)
   * - ``port1.buffer.write_link[6]``
     - ``port1.buffer.write_slot[4]/SI``
     - 14.5
     - buffer 1 (ll1)
     - scan hop, RC
     - 0 (0)
   * - ``port0.buffer.vc[1].successor_vc[9]``
     - ``port0.buffer.vc[4].tail_vc[3]/SI``
     - 15.0
     - buffer 0 (ll0)
     - scan hop, SA to BW
     - 1 (0)
   * - ``port1.admission.credit[1]``
     - ``port1.buffer.link[4].link_entry[3]/SI``
     - 15.1
     - admission 1 (ll1) to buffer 1 (ll1)
     - scan hop, credit return to BW
     - 0 (0)
   * - ``port1.buffer.write_link[3]``
     - ``port4.admission.vc[6].owed_vc[7]/SI``
     - 15.2
     - buffer 1 (ll1) to admission 4 (mc1)
     - scan hop, RC to admission loop
     - 1 (0)
   * - ``port2.buffer.link[64].link_entry[0]``
     - ``port2.buffer.link[70].link_entry[1]/SI``
     - 15.4
     - buffer 2 (tw)
     - scan hop, BW
     - 1 (0)
   * - ``allocator.age.renewed[0]``
     - ``allocator.input[0].vc[0].other[2].g_upper.vc_first/SI``
     - 15.5
     - allocator
     - scan hop, SA age to SA
     - 0 (0)
   * - ``port4.buffer.link[49].link_entry[1]``
     - ``port4.buffer.link[49].link_entry[0]/SI``
     - 15.5
     - buffer 4 (mc1)
     - scan hop, BW
     - 0 (0)
