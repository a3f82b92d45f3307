rtl/top/align_ctrl.sv
rtl/top/site_ctrl.sv
tests/unit/late_timeout_tb.sv
