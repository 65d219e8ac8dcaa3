ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/t1/flow_table
SEED ?= 1
RTL ?= $(ROOT)/rtl/top
BANK_SOURCES ?= $(ROOT)/rtl/common/cap_flow_bank.v $(sort $(wildcard $(ROOT)/tb/models/*.v))
SOURCES := $(RTL)/cap_flow_arbiter.v $(RTL)/cap_flow_table.v $(BANK_SOURCES) $(ROOT)/tests/flow_table/tb_flow_table.sv

.PHONY: test
test: $(BUILD)/tb_flow_table
	$(BUILD)/tb_flow_table +verilator+seed+$(SEED)

$(BUILD)/tb_flow_table: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-WIDTH --top-module tb_flow_table -Mdir $(BUILD) -o tb_flow_table $(SOURCES)
