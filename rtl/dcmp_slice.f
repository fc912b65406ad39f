rtl/common/dcmp_sram.sv
rtl/common/dcmp_clock_gate.sv
rtl/slice/dcmp_input_fifo.sv
rtl/slice/dcmp_word_router.sv
rtl/slice/dcmp_table_expand.sv
rtl/slice/dcmp_table_builder.sv
rtl/slice/dcmp_lane.sv
rtl/slice/dcmp_lane_control.sv
rtl/slice/dcmp_stream_control.sv
rtl/slice/dcmp_mbist.sv
rtl/slice/dcmp_token_sequencer.sv
rtl/slice/dcmp_literal_buffer.sv
rtl/slice/dcmp_copy_engine.sv
rtl/slice/dcmp_history.sv
rtl/slice/dcmp_line_buffer.sv
rtl/slice/dcmp_back.sv
rtl/slice/dcmp_slice.sv
