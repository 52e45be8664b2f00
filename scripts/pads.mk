# Pad list of the chip, from its routed DEF
# The ECO moves no pad, so both releases are held to the same list. The
# three-lane derivative has a larger die and a list of its own (FBC3_CHECKS).

.PHONY: pad-list pad-list-update pad-list-bad

PAD_LIST_DEF ?= $(CHECK_BUILD)/final.def
PAD_LIST ?= doc/pad_list.rst
PAD_LIST_TARGET ?= pad-list-update
PAD_LIST_TITLE ?= Doune-FBC pad list
PAD_LIST_CASE := tests/cases/pad_list_bad

pad-list:
	python3 scripts/pad_list.py --def $(PAD_LIST_DEF) --interface doc/interface.rst --check $(PAD_LIST) \
	  --update-target $(PAD_LIST_TARGET) --title '$(PAD_LIST_TITLE)'

pad-list-update:
	python3 scripts/pad_list.py --def $(PAD_LIST_DEF) --interface doc/interface.rst --write $(PAD_LIST) \
	  --update-target $(PAD_LIST_TARGET) --title '$(PAD_LIST_TITLE)'

# The bad ring swaps RX_D[5] with RX_CLK and puts MISO on an input pad cell.
# The check must fail on exactly those two and on the committed list.
pad-list-bad:
	@output=$$(python3 scripts/pad_list.py --def $(PAD_LIST_CASE)/chip.def --interface doc/interface.rst \
	  --check $(PAD_LIST) 2>&1); status=$$?; \
	failed=$$(echo "$$output" | awk '$$1 == "FAIL" {print $$2}' | sort | paste -sd ' ' -); \
	if [ $$status -ne 0 ] && [ "$$failed" = "order_west pad_list pin_sides_cells" ]; then \
	  echo "PASS  pad list failed its bad case on $$failed"; \
	else \
	  echo "$$output"; echo "FAIL  pad list on its bad case: exit $$status, failed $${failed:-nothing}"; exit 1; \
	fi
