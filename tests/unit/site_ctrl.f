rtl/top/site_ctrl.sv
tests/unit/site_ctrl_tb.sv
