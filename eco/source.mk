# ECO of release 1.4: the patched copy of the project and its function checks

ECO_NAME := eco1
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
# applied in this order
ECO_PATCHES := eco/cull.patch eco/credit.patch
ECO_DESIGN = $(ECO_DIR)/designs/$(GRADE).json
ECO_CONFIG = signoff/$(GRADE)-$(ECO_NAME).toml
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) GRADE=$(GRADE) THREADS=$(THREADS)

# The project's committed files, or the whole tree outside build/ in a copy
# without git. The copy is made again only when one of them changes.
ECO_FILES := $(shell if [ -e .git ]; then git ls-files; \
  else find . -path ./build -prune -o -type f -print | sed 's|^\./||'; fi)

$(ECO_DIR)/source.hash: FORCE
	$(call content_stamp,$(ECO_FILES),$(ECO_NAME))

# The copy's build/ is kept across a new copy, since its own make stamps
# what it built by content.
$(ECO_DIR)/source.done: $(ECO_DIR)/source.hash
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	@echo "copying $(words $(ECO_FILES)) files to $(ECO_SRC)"
	@tar -cf - $(ECO_FILES) | tar -xf - -C $(ECO_SRC).new
	rm -f $(ECO_DIR)/patch.log
	for patch_file in $(ECO_PATCHES); do \
	  if ! patch -d $(ECO_SRC).new -p1 --batch --no-backup-if-mismatch < $$patch_file >> $(ECO_DIR)/patch.log 2>&1; then \
	    cat $(ECO_DIR)/patch.log; echo "$$patch_file does not apply to the project's files"; exit 1; \
	  fi; \
	done
	if [ -d $(ECO_SRC)/build ]; then mv $(ECO_SRC)/build $(ECO_SRC).new/build; else mkdir $(ECO_SRC).new/build; fi
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	mkdir -p $(ECO_DIR)/designs
	for grade in $(GRADES); do \
	  description=$$(if [ $$grade = wimberley_drr ]; then echo design.json; else echo designs/$$grade.json; fi); \
	  python3 eco/design_paths.py $$description $(ECO_SRC) $(ECO_DIR)/designs/$$grade.json; \
	done
	touch $@

.PHONY: eco-source eco-synth eco-function eco-function-parts
eco-source: $(ECO_DIR)/source.done

eco-synth: eco-source
	$(ECO_MAKE) synth

# The function sign-off of the patched copy from the project's root, then
# the checks beside the bench, the cull case, its planted faults and the
# equivalence of the synthesized netlist, each inside the copy. Every part runs, and any
# failure fails the target.
ECO_FUNCTION_OUT = build/$(GRADE)/signoff/$(ECO_NAME)_function
ECO_WORK = build/$(ECO_NAME)/work/$(GRADE)
ECO_PARTS := function-sign-off bench-inside bench-extra bench-early xcheck cull-case cull-faults credit-case credit-faults \
  equivalence-synth

eco-function: eco-synth
	status=0; results=""; \
	for part in $(ECO_PARTS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory eco-function-part ECO_PART=$$part; then result=pass; else result=fail; status=1; fi; \
	  results="$$results$$part: $$result in $$((SECONDS - start)) s"$$'\n'; \
	done; \
	echo "function checks of $(GRADE)-$(ECO_NAME):"; echo -n "$$results"; \
	exit $$status

.PHONY: eco-function-part
eco-function-part:
	@mkdir -p $(ECO_WORK)
	@echo "== $(ECO_PART) of $(GRADE)-$(ECO_NAME)"
	@case $(ECO_PART) in \
	  function-sign-off) \
	    signoff run -j $(THREADS) $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_FUNCTION_OUT) \
	      > $(ECO_WORK)/function-sign-off.log 2>&1; status=$$?; \
	    tail -1 $(ECO_WORK)/function-sign-off.log; \
	    [ $$status -eq 0 ] && tail -1 $(ECO_WORK)/function-sign-off.log | grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)';; \
	  cull-case) \
	    cd $(ECO_SRC) && tests/cull/run.sh $(DESIGN) $(CURDIR)/$(ECO_WORK)/cull;; \
	  cull-faults) \
	    cd $(ECO_SRC) && THREADS=$(THREADS) tests/cull/run.sh $(DESIGN) $(CURDIR)/$(ECO_WORK)/cull faults;; \
	  credit-case) \
	    cd $(ECO_SRC) && THREADS=$(THREADS) tests/credit/run.sh $(DESIGN) $(CURDIR)/$(ECO_WORK)/credit;; \
	  credit-faults) \
	    cd $(ECO_SRC) && THREADS=$(THREADS) tests/credit/run.sh $(DESIGN) $(CURDIR)/$(ECO_WORK)/credit faults;; \
	  *) \
	    $(ECO_MAKE) $(ECO_PART);; \
	esac
