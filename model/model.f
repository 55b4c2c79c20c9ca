rtl/common/ilkley_pkg.sv
model/ilkley_model_pkg.sv
model/ilkley_model_test.sv
