tb/rae_tb_pkg.sv
tb/rae_scoreboard.sv
tb/rae_mem_model.sv
tb/rae_ahb_master.sv
tb/rae_rx_driver.sv
tb/rae_reply_checker.sv
tb/rae_tb.sv
