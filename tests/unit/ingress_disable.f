rtl/common/synchronizer.sv
rtl/common/reset_sync.sv
rtl/site/fh_ingress_write.sv
tests/unit/ingress_disable_tb.sv
