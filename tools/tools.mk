THREADS := 3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export TMPDIR := /tmp

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIBS := $(addprefix $(ASAP7_LIB_DIR)/,fakeram7_64x256.lib fakeram_256x128.lib fakeram7_256x32.lib)

# SYNTHESIS
# Arguments: level, output folder, threads, sources.
SYNTH := gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Reference of the RTL for the equivalence check. Scan outputs are left out, since the RTL ties them low.
SYNTH_REF = gatesyn ref --threads $(THREADS) --remove-port scan_out --findings $(@D)/ref.findings \
  $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIBS))

# PLACE AND ROUTE
PNR := laypnr
PNR_RUN := laypnr -no_init -threads $(THREADS) -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# SIMULATION
# Callers give --threads and --build-threads, at most THREADS each.
SIM := poppy sim
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_WALL := 1500

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SS_LIBS) $(SRAM_LIBS)))

# A stitched netlist is compared in functional mode, as sign-off compares it: its scan outputs become inner
# wires, to match the reference, and the shift enables of its scan flops and of the clock gates that synthesis
# inferred are tied low. Those are held because a guard's flush, or a guard that powers up in one, makes the
# scan flops shift and opens the inferred gates, which the RTL's registers do not follow.
define DROP_PORT_PY
import re, sys
path, top, port = sys.argv[1:4]
text = open(path).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [name.strip() for name in head.group(1).split(",") if name.strip() != port]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text, count=1)
def hold(match):
    cell, name, pins = match.groups()
    if cell.startswith("SDF") or "clockgate$$" in name:
        pins = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", pins)
    return "%s %s (%s);" % (cell, name, pins)
text = re.sub(r"\b((?:SDF|ICG)\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", hold, text, flags=re.S)
sys.stdout.write(text)
endef
export DROP_PORT_PY

# equiv_check: level, netlist, clocks, control rule, resets. The checker refuses inputs in its own folder and
# paths through links, so it runs in the real folder with its inputs one folder below.
define equiv_check
rm -rf $(SYNTH_DIR)/$(1)/equiv
mkdir -p $(SYNTH_DIR)/$(1)/equiv/in
cp $(SYNTH_DIR)/$(1)/ref.v $(SYNTH_DIR)/$(1)/ref.v.boxes $(SYNTH_DIR)/$(1)/equiv/in/
cp -r $(SYNTH_DIR)/$(1)/hints $(SYNTH_DIR)/$(1)/equiv/in/
python3 -c "$$DROP_PORT_PY" $(2) $(1) scan_out > $(SYNTH_DIR)/$(1)/equiv/in/net.v
sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@CLOCKS@|$(3)|" -e "s|@CONTROL@|$(4)|" \
  -e "s|@RESETS@|$(5)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" \
  tools/eqcheck.yaml.in > $(SYNTH_DIR)/$(1)/equiv/job.yaml
cd $$(realpath $(SYNTH_DIR)/$(1)/equiv) && { $(EQUIV) --config job.yaml > run.log 2>&1; \
  status=$$?; grep -h 'Verdict' run.log; exit $$status; }
endef
