# Tool commands

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# Synthesis: gatesyn runs the project's script on the RTL list
# Arguments: top, output folder, threads, file list
SYNTHESIZE = $(GATESYN) $(CDP_ROOT)/tools/synth.tcl

# Reference of the RTL for the equivalence check, without the scan outputs
# Arguments: liberty flags, output, sources
REFERENCE = $(GATESYN) ref --remove-port scan_out

# Cell counts of a netlist
COUNT_CELLS = $(GATESYN) counts

# Equivalence: eqcheck runs a job file
EQUIVALENCE = $(EQCHECK) --config

# Place and route: laypnr takes OpenROAD's commands
PNR = $(OPENROAD_EXE) -no_splash -exit

# Equivalence of a layout netlist with the RTL
# Arguments: top, RTL file list, netlist, synthesis stages, output folder
PROVE_EQUIVALENT = $(CDP_ROOT)/tools/eqcheck.sh
EQUIVALENCE_FILES = $(addprefix $(CDP_ROOT)/tools/,eqcheck.sh eqcheck.yaml remove_port.py)

# Equivalence of the ECO netlist with the base netlist, registers paired
# Arguments: base netlist, ECO netlist, output folder
PROVE_ECO = bash $(CDP_ROOT)/tools/eqcheck_eco.sh

# Equivalence of a mutant unit with the original, from reset, registers free
# Arguments: top, output folder, original file, mutant file, sources below the top
MUTANT_EQUIVALENCE = bash $(CDP_ROOT)/tools/eqcheck_mutant.sh

# Unit benches in the four-state simulator
# Arguments: build folder, top, sources, then -- and the plusargs
UNIT_SIMULATE = bash $(CDP_ROOT)/tools/poppy_unit.sh

# Four-state simulation: the top-level bench and the reset check
FOUR_STATE_BENCH = $(CDP_ROOT)/tools/poppy_bench.sh
FOUR_STATE_CHECK = bash $(CDP_ROOT)/tools/poppy_xcheck.sh

# Scan shift simulation of a layout netlist
# Arguments: netlist, DEF, and --bad to cut a chain
SCAN_SHIFT = bash $(CDP_ROOT)/tools/poppy_scan.sh
