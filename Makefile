# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 4

# RTL sources
BANK_RTL := rtl/llc_pkg.sv \
            rtl/llc_clock_gate.sv \
            rtl/llc_sram_tag.sv \
            rtl/llc_sram_data.sv \
            rtl/llc_sram_check.sv \
            rtl/llc_ecc_enc.sv \
            rtl/llc_ecc_dec.sv \
            rtl/llc_plru.sv \
            rtl/llc_tag_pipe.sv \
            rtl/llc_data_array.sv \
            rtl/llc_fill_buf.sv \
            rtl/llc_wb_buf.sv \
            rtl/llc_bank.sv

TOP_RTL := $(BANK_RTL) \
           rtl/llc_sync.sv \
           rtl/llc_rst_sync.sv \
           rtl/llc_xbus.sv \
           rtl/llc_csr.sv \
           rtl/llc_mem_if.sv \
           rtl/llc_return.sv \
           rtl/llc_issue.sv \
           rtl/llc_miss_sb.sv \
           rtl/llc_car_ctrl.sv \
           rtl/llc_snoop.sv \
           rtl/llc_slice.sv

SRAM_MODELS := model/sram/fakeram7_64x256.sv \
               model/sram/fakeram_256x128.sv \
               model/sram/fakeram7_256x32.sv

.PHONY: all
all: ci

# Tool-specific rules live in tools/
-include tools/*.mk

# Flow, models and bench fragments
-include flow/flow.mk
-include model/protocol/model.mk
-include tb/tb.mk
