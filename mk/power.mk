# Decap capacitance and leakage for the integration notes, with the cell counts of release 1.2's layouts

POWER_OUT := $(ROOT)/build/power
DECAP_PART_DEF ?= $(ROOT)/build/flow/cdec_part/results/ihp-sg13g2/cdec_part/spares/6_final.def
DECAP_TOP_DEF ?= $(ROOT)/build/flow/cdec_top/results/ihp-sg13g2/cdec_top/spares/6_final.def

.PHONY: decap-cap

decap-cap:
	mkdir -p $(POWER_OUT)
	$(or $(PYTHON_EXE),python3) $(ROOT)/flow/lib/decap_cap.py $(POWER_OUT)/decap_cap \
	  --level cdec_part $(DECAP_PART_DEF) --level cdec_top $(DECAP_TOP_DEF) > $(POWER_OUT)/decap_cap.txt; \
	  status=$$?; cat $(POWER_OUT)/decap_cap.txt; exit $$status
