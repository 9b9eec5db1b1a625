tb/sf_ref_model.sv
tb/argus_sf_tb.sv
