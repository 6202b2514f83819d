# Port groups by interface

set host_inputs [get_ports {host_axi_arready host_axi_rvalid host_axi_rid* host_axi_rdata* host_axi_rresp* host_axi_rlast
  host_db_valid host_db_conn* host_db_tail*}]
set host_outputs [get_ports {host_axi_arvalid host_axi_arid* host_axi_araddr* host_axi_arlen* host_axi_arsize*
  host_axi_arburst* host_axi_arcache* host_axi_arprot* host_axi_rready host_db_ready}]

set net_inputs [get_ports {net_pdu_ready net_win_valid net_win_conn* net_win_bytes* net_r2t_valid net_r2t_conn* net_r2t_data*}]
set net_outputs [get_ports {net_pdu_valid net_pdu_data* net_pdu_bytes* net_pdu_last net_pdu_conn* net_pdu_error
  net_win_ready net_r2t_ready}]

set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
