rtl/slice/dcmp_slice.sv
rtl/common/dcmp_clock_gate.sv
rtl/common/dcmp_sync.sv
rtl/common/dcmp_reset_sync.sv
rtl/top/dcmp_queue_hold.sv
rtl/top/dcmp_async_fifo.sv
rtl/top/dcmp_apb_regs.sv
rtl/top/dcmp_dispatch.sv
rtl/top/dcmp_axi_read.sv
rtl/top/dcmp_axi_write.sv
rtl/top/dcmp_mbist_control.sv
rtl/top/dcmp_tap.sv
rtl/top/dcmp_top.sv
