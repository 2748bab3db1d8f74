tb/dwb_tb_pkg.sv
tb/dwb_tb_scoreboard_pkg.sv
tb/dwb_tb_if.sv
tb/dwb_tb_apb_pkg.sv
tb/dwb_tb_source_pkg.sv
tb/dwb_tb_sink_pkg.sv
tb/dwb_tb_knobs_pkg.sv
tb/dwb_tb_env_pkg.sv
