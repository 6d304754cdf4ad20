# simulation: poppy, in four states from an unknown start

FLOW_HOME ?= /opt/orfs/flow

# The kit has Verilog models for its R flavour only. Gate runs rename L and
# SL cells to their R twins, and the models' timing checks are left out.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# $(1) top, $(2) file list, $(3) log
SIMULATE_RTL = timeout 300 poppy sim --top $(1) --timescale 1ns/1ps -f $(2) > $(3) 2>&1
SIMULATE_GATES = timeout 1800 poppy sim --top $(1) --timescale 1ns/1ps -nospecify \
  $(CELL_MODELS) -f $(2) > $(3) 2>&1

SIM_FILES = tools/sim.mk

# Port trace runs. The compare script fills in {top} and {files} and adds
# the plusargs. One thread each, since the script runs two side by side.
SIMULATE_TRACE = poppy sim --top {top} --timescale 1ns/1ps --threads 1 --build-threads 1 -f {files}
