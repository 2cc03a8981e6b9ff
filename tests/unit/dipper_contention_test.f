-y rtl
-y models
rtl/dipper_pkg.sv
tests/unit/dipper_cell_models.sv
tb/dipper_coef_pkg.sv
tb/dipper_model_pkg.sv
tb/dipper_stim_pkg.sv
tests/unit/dipper_contention_test.sv
