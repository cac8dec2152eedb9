tb/frp_tb_pkg.sv
tb/reg_host.sv
tb/tap_host.sv
tb/frp_tb.sv
