.PHONY: latency-check
latency-check: $(LAYOUT_DIR)/final.def flow/latency_check.py flow/layout_db.py
	$(LAYOUT_PYTHON) flow/latency_check.py --def $(LAYOUT_DIR)/final.def
