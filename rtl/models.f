rtl/models/fakeram7_128x64.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeram7_64x28.sv
