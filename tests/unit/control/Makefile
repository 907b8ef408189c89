# control unit testbenches (Icarus)

ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/rtl_ctrl
PDK_ROOT ?= /opt/pdk
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
IVERILOG := iverilog -g2012 -DFUNCTIONAL -Wall -Wno-timescale -Wno-implicit-dimensions
VVP := vvp -n

MACROS := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
CELLS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v

.PHONY: all peak sequencer register clean

all: peak sequencer register

# A run passes only when the bench printed its PASS line and vvp exited cleanly.
define run_bench
	cd $(BUILD)/$(1) && $(VVP) $(1).vvp $(2) > $(1).log 2>&1; status=$$?; cat $(1).log; \
	test $$status -eq 0 && grep -q "^PASS $(1)" $(1).log
endef

peak:
	mkdir -p $(BUILD)/tb_peak_track
	python3 peak_reference.py $(BUILD)/tb_peak_track
	$(IVERILOG) -s tb_peak_track -o $(BUILD)/tb_peak_track/tb_peak_track.vvp tb_peak_track.v \
		$(RTL)/coho_peak_track.v $(RTL)/coho_sram_1p.v $(RTL)/coho_clock_gate.v $(MACROS) $(CELLS)
	$(call run_bench,tb_peak_track,)

sequencer:
	mkdir -p $(BUILD)/tb_sequencer
	$(IVERILOG) -s tb_sequencer -o $(BUILD)/tb_sequencer/tb_sequencer.vvp tb_sequencer.v \
		$(RTL)/coho_sequencer.v
	$(call run_bench,tb_sequencer,)

register:
	mkdir -p $(BUILD)/tb_register
	$(IVERILOG) -s tb_register -o $(BUILD)/tb_register/tb_register.vvp tb_register.v \
		$(RTL)/coho_reg_if.v $(RTL)/coho_reg_bridge.v $(RTL)/coho_sequencer.v $(RTL)/coho_sync.v \
		$(RTL)/coho_reset_sync.v $(RTL)/coho_clock_gate.v $(RTL)/coho_sram_1p.v $(RTL)/coho_sram_2p_256x32.v \
		$(MACROS) $(CELLS)
	$(call run_bench,tb_register,)

clean:
	rm -rf $(BUILD)/tb_peak_track $(BUILD)/tb_sequencer $(BUILD)/tb_register
