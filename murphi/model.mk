# Murphi models of the flit replay protocol and the commit pipeline

MURPHI_DIR := build/murphi
MURPHI_MODELS := replay commit
MURPHI_TIME_LIMIT := 300

.PHONY: model murphi-always
.PRECIOUS: $(MURPHI_DIR)/%.c $(MURPHI_DIR)/%.verifier
model: $(foreach m,$(MURPHI_MODELS),$(MURPHI_DIR)/$(m).log)

$(MURPHI_DIR):
	mkdir -p $@

$(MURPHI_DIR)/%.c: murphi/%.m | $(MURPHI_DIR)
	rumur --threads 2 --output $@ $<

$(MURPHI_DIR)/%.verifier: $(MURPHI_DIR)/%.c
	gcc -std=c11 -O2 -mcx16 -pthread -o $@ $<

# Every make model runs the verifiers again. A model error or a run past the limit fails.
$(MURPHI_DIR)/%.log: $(MURPHI_DIR)/%.verifier murphi-always
	timeout $(MURPHI_TIME_LIMIT) $< > $@ 2>&1 || (tail -n 40 $@; exit 1)
	grep -q "No error found" $@
	@echo "$*: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $@ | tail -n 1)"

murphi-always:
