# Release 1.2: the metal-only change on release 1.1's top, included by the project's Makefile
#
#   make eco1-sources      rtl/, tb/ and model/ with the patches in eco/, in build/eco1/src
#   make eco1-reference    the patched RTL synthesized with the flow's settings (variant eco1_ref)

ECO1_SRC = $(PEAFOWL_ROOT)/build/eco1/src
ECO1_RTL = $(subst $(PEAFOWL_ROOT)/rtl/,$(ECO1_SRC)/rtl/,$(shell $(PEAFOWL_ROOT)/flow/rtl_files.py $(PEAFOWL_ROOT) peafowl_chip search_slice))
ECO1_REF_RESULTS = $(PEAFOWL_ROOT)/build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco1_ref

.PHONY: eco1-reference
eco1-reference: eco1-sources
	$(chip_flow) synth FLOW_VARIANT=eco1_ref CHIP_RTL="$(ECO1_RTL)"
	test -s $(ECO1_REF_RESULTS)/1_2_yosys.v
