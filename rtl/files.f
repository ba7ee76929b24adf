rtl/sce_sync.sv
rtl/sce_clock_gate.sv
rtl/sce_sram_bank.sv
rtl/sce_sram_row.sv
rtl/sce_sram_diff.sv
rtl/sce_carry_save.sv
rtl/sce_lane.sv
rtl/sce_aligner.sv
rtl/sce_compound.sv
rtl/sce_motion.sv
rtl/sce_rowbuf.sv
rtl/sce_frame_seq.sv
rtl/sce_ring.sv
rtl/sce.sv
