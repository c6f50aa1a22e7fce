# RTL of the card, package first
rtl/flatey_pkg.sv
rtl/cdc/cdc_fifo.sv
rtl/cdc/cdc_reset.sv
rtl/cdc/cdc_sync.sv
rtl/egress/egress_format.sv
rtl/egress/profile_table.sv
rtl/front_table/front_table_bitmap.sv
rtl/front_table/front_table_ram.sv
rtl/front_table/front_table_slot.sv
rtl/host_ctrl/host_ctrl_bridge.sv
rtl/host_ctrl/host_ctrl_records.sv
rtl/host_ctrl/host_ctrl_rx.sv
rtl/host_ctrl/host_ctrl_stats.sv
rtl/host_ctrl/host_ctrl_tx.sv
rtl/ingress/ingress_parser.sv
rtl/install_manager/install_manager_address.sv
rtl/install_manager/install_manager_bitmap.sv
rtl/install_manager/install_manager_hash.sv
rtl/install_manager/install_manager_read.sv
rtl/install_manager/install_manager_used.sv
rtl/install_manager/install_manager_write.sv
rtl/megaflow_engine/megaflow_fingerprint.sv
rtl/megaflow_engine/megaflow_hash.sv
rtl/megaflow_engine/megaflow_skid.sv
rtl/rgmii_mac/rgmii_mac_crc.sv
rtl/rgmii_mac/rgmii_mac_rx.sv
rtl/rgmii_mac/rgmii_mac_rx_pack.sv
rtl/rgmii_mac/rgmii_mac_tx.sv
rtl/rgmii_mac/rgmii_mac_tx_split.sv
rtl/rgmii_mac/rgmii_mac_txc.sv
rtl/sram_ctrl/sram_ctrl_io.sv
rtl/sram_ctrl/sram_ctrl_seq.sv
rtl/supervisor/supervisor_clock_monitor.sv
rtl/supervisor/supervisor_flash.sv
rtl/supervisor/supervisor_mdio.sv
rtl/clock_gen.sv
rtl/egress.sv
rtl/fabric.sv
rtl/flatey_core.sv
rtl/flatey_top.sv
rtl/front_table.sv
rtl/host_ctrl.sv
rtl/ingress.sv
rtl/install_manager.sv
rtl/lookup_arbiter.sv
rtl/megaflow_engine.sv
rtl/rgmii_mac.sv
rtl/sram_ctrl.sv
rtl/supervisor.sv
