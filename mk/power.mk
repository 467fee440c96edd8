# Decap capacitance and leakage for the integration notes

POWER_OUT := $(ROOT)/build/power

.PHONY: decap-cap

decap-cap:
	mkdir -p $(POWER_OUT)
	$(or $(PYTHON_EXE),python3) $(ROOT)/flow/lib/decap_cap.py $(POWER_OUT)/decap_cap > $(POWER_OUT)/decap_cap.txt; \
	  status=$$?; cat $(POWER_OUT)/decap_cap.txt; exit $$status
