# Formal proof of the conflict counters

FORMAL_DIR     ?= $(BUILD)/formal
FORMAL_RTL     ?= rtl
FORMAL_CSR     ?= $(FORMAL_RTL)/yampa_rob_csr.sv
FORMAL_ENGINES ?= prove pdr
FORMAL_BROKEN  ?= $(sort $(wildcard formal/broken/*.patch))

.PHONY: proof proof-fails

# Prove every property and reach every cover
proof:
	@mkdir -p $(FORMAL_DIR)
	python3 formal/run_proof.py proof --build $(FORMAL_DIR) --rtl $(FORMAL_RTL) --csr $(FORMAL_CSR) \
	  --engines "$(FORMAL_ENGINES)"

# Break the counters one step at a time and require the matching property to fail
proof-fails:
	@mkdir -p $(FORMAL_DIR)
	python3 formal/run_proof.py fails --build $(FORMAL_DIR) --rtl $(FORMAL_RTL) --csr $(FORMAL_CSR) \
	  $(FORMAL_BROKEN)
