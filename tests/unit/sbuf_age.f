rtl/top/sram_write_buffer.sv
rtl/top/sbuf_ctrl.sv
tests/unit/sbuf_age_tb.sv
