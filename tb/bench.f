+incdir+tb
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x64.sv
tb/models/fakeregfile_128x64.sv
tb/cfe_top_monitor.sv
tb/cfe_table_monitor.sv
tb/cfe_top_tb.sv
