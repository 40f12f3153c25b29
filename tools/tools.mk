# Tool command lines. Other makefiles use only these variables.

# synthesis: $(SYNTHESIZE) TOP OUT_DIR, with SYNTH_LIBS, SYNTH_LEFS,
# SYNTH_WIRE_RC and SYNTH_THREADS in the environment, and SYNTH_RTL_DIR for
# an RTL folder other than rtl/
SYNTHESIZE = gatesyn tools/synth.tcl

# equivalence of a synthesized level with its RTL: $(EQUIV) TOP LEVEL_DIR CLOCK..
EQUIV = tools/equiv.sh

# place and route: $(PNR) SCRIPT.tcl runs one stage of the layout flow
PNR = laypnr -exit

# simulation: $(SIM) -f FILES.f --top TB --seed N, and a Verilator build
SIM = poppy sim
SIM_VERILATE = poppy verilate
