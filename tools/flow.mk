# Tools of the flow and their options

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
OPEN_LAYOUT_TOOL := openroad

THREADS ?= 8
CPUS    ?= 0-7

# Synthesis reads its settings from SYNTH_* variables in the environment
SYNTHESIS = taskset -c $(CPUS) $(SYNTHESIS_TOOL) tools/synth.tcl

# Layout stages: script, then log file, with the tool's own options in the hooks
export LAYOUT_HOOKS := tools/layout_hooks.tcl
layout = taskset -c $(CPUS) $(LAYOUT_TOOL) -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# Pictures and the floorplan check run in the open tool, on DEF
open_layout = QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT_TOOL) -no_splash -exit -log $(2) $(1)

# Equivalence: top, netlist, synthesis stages, work folder, library, threads, RTL folders, packages
EQUIVALENCE = taskset -c $(CPUS) sh tools/equiv/run.sh

# Clock reports run in the open timer, on netlists and parasitics
TIMER_TOOL := sta
timer = $(TIMER_TOOL) -no_splash -exit $(1) > $(2) 2>&1
