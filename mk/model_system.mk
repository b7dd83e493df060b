# System model, case generator and rate run

MODEL_SYSTEM_DIR := $(BUILD)/model
MODEL_SYSTEM_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel/include -MMD -MP
MODEL_SYSTEM_CONFIG := model/config/generated_events.cfg

MODEL_SYSTEM_OBJS := $(addprefix $(MODEL_SYSTEM_DIR)/,\
	codec8b10b.o link.o timing.o aligner.o slot.o encoder.o rate.o system.o case.o spy.o)
MODEL_SYSTEM_TOOLS := $(addprefix $(MODEL_SYSTEM_DIR)/,readout_model rate_run casegen frame_check)
MODEL_SYSTEM_TESTS := $(addprefix $(MODEL_SYSTEM_DIR)/,test_codec test_timing test_aligner test_encoder test_system)
MODEL_SYSTEM_LIBS = $(MODEL_SYSTEM_OBJS) $(MODEL_ENGINE_OBJS)

MODEL_CASES := $(basename $(notdir $(wildcard tests/cases/top/*.case)))

.PHONY: model-build model-test model-rate model-cases model-system-test

model-build: $(MODEL_SYSTEM_TOOLS) $(MODEL_SYSTEM_TESTS)

$(MODEL_SYSTEM_OBJS): $(MODEL_SYSTEM_DIR)/%.o: model/src/%.cpp
	@mkdir -p $(@D)
	g++ $(MODEL_SYSTEM_CXXFLAGS) -c $< -o $@

$(MODEL_SYSTEM_TOOLS): $(MODEL_SYSTEM_DIR)/%: model/tools/%.cpp $(MODEL_SYSTEM_OBJS) $(MODEL_ENGINE_OBJS)
	@mkdir -p $(@D)
	g++ $(MODEL_SYSTEM_CXXFLAGS) $< $(MODEL_SYSTEM_LIBS) -o $@

$(MODEL_SYSTEM_TESTS): $(MODEL_SYSTEM_DIR)/%: model/tests/%.cpp $(MODEL_SYSTEM_OBJS) $(MODEL_ENGINE_OBJS)
	@mkdir -p $(@D)
	g++ $(MODEL_SYSTEM_CXXFLAGS) $< $(MODEL_SYSTEM_LIBS) -o $@

-include $(MODEL_SYSTEM_OBJS:.o=.d) $(MODEL_SYSTEM_TOOLS:=.d) $(MODEL_SYSTEM_TESTS:=.d)

# Each test binary ends with "N passed, N failed". A crash or a missing line is one failure.
model-system-test: $(MODEL_SYSTEM_TESTS)
	@passed=0; failed=0; \
	for test in $(MODEL_SYSTEM_TESTS); do \
	  echo "== $$(basename $$test)"; \
	  $$test > $$test.out 2>&1; status=$$?; cat $$test.out; \
	  last=$$(tail -n 1 $$test.out); \
	  if echo "$$last" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$$'; then \
	    passed=$$((passed + $$(echo "$$last" | cut -d' ' -f1))); \
	    failed=$$((failed + $$(echo "$$last" | cut -d' ' -f3))); \
	    if [ $$status -ne 0 ] && [ "$$(echo "$$last" | cut -d' ' -f3)" = 0 ]; then failed=$$((failed + 1)); fi; \
	  else \
	    echo "$$(basename $$test) ended without a result line (exit $$status)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

model-test: $(MODEL_SYSTEM_TESTS)
	@$(MAKE) --no-print-directory model-system-test > $(MODEL_SYSTEM_DIR)/system-test.out 2>&1; \
	cat $(MODEL_SYSTEM_DIR)/system-test.out; \
	$(MAKE) --no-print-directory model-engine-test > $(MODEL_SYSTEM_DIR)/engine-test.out 2>&1; \
	cat $(MODEL_SYSTEM_DIR)/engine-test.out; \
	passed=0; failed=0; \
	for out in $(MODEL_SYSTEM_DIR)/system-test.out $(MODEL_SYSTEM_DIR)/engine-test.out; do \
	  last=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$out | tail -n 1); \
	  if [ -z "$$last" ]; then echo "$$out has no result line"; failed=$$((failed + 1)); continue; fi; \
	  passed=$$((passed + $$(echo "$$last" | cut -d' ' -f1))); \
	  failed=$$((failed + $$(echo "$$last" | cut -d' ' -f3))); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

model-cases: $(MODEL_SYSTEM_DIR)/casegen $(MODEL_SYSTEM_DIR)/frame_check
	@mkdir -p $(BUILD)/cases; passed=0; failed=0; \
	for name in $(MODEL_CASES); do \
	  echo "== case $$name"; \
	  if $(MODEL_SYSTEM_DIR)/casegen --config $(MODEL_SYSTEM_CONFIG) --case tests/cases/top/$$name.case \
	       --out $(BUILD)/cases/$$name \
	     && $(MODEL_SYSTEM_DIR)/frame_check --lanes $(BUILD)/cases/$$name/out_link0.lanes \
	       --expect $(BUILD)/cases/$$name/expected_link0.txt \
	     && $(MODEL_SYSTEM_DIR)/frame_check --lanes $(BUILD)/cases/$$name/out_link1.lanes \
	       --expect $(BUILD)/cases/$$name/expected_link1.txt; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "case $$name FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

model-rate: $(MODEL_SYSTEM_DIR)/rate_run
	@mkdir -p $(BUILD)/model-rate
	$(MODEL_SYSTEM_DIR)/rate_run --config $(MODEL_SYSTEM_CONFIG) --events 100000 --out $(BUILD)/model-rate

# Each patch in model/tests/mutants brings back one behaviour that the link
# rules no longer allow. The tests that it names must fail on the patched copy.
MODEL_MUTANT_DIR := $(MODEL_SYSTEM_DIR)/mutants
MODEL_MUTANT_CXXFLAGS := -std=c++17 -O1 -w

.PHONY: model-mutants

model-mutants:
	@caught=0; missed=0; \
	for patch in $(sort $(wildcard model/tests/mutants/*.patch)); do \
	  name=$$(basename $$patch .patch); dir=$(MODEL_MUTANT_DIR)/$$name; \
	  echo "== mutant $$name"; \
	  rm -rf $$dir; mkdir -p $$dir/obj; cp -r model $$dir/; \
	  tests=$$(sed -n 's/^test //p' $$patch); \
	  if [ -z "$$tests" ] || ! patch -s -p1 -d $$dir < $$patch; then \
	    echo "$$name names no test or does not apply"; missed=$$((missed + 1)); continue; \
	  fi; \
	  echo "building the patched model"; \
	  if ! ls $$dir/model/src/*.cpp | xargs -P 3 -I{} sh -c \
	       'g++ $(MODEL_MUTANT_CXXFLAGS) -I'$$dir'/model/include -c {} -o '$$dir'/obj/$$(basename {} .cpp).o'; then \
	    echo "$$name does not build"; missed=$$((missed + 1)); continue; \
	  fi; \
	  for test in $$tests; do \
	    if ! g++ $(MODEL_MUTANT_CXXFLAGS) -I$$dir/model/include $$dir/model/tests/$$test.cpp $$dir/obj/*.o \
	         -o $$dir/$$test; then \
	      echo "$$test does not build"; missed=$$((missed + 1)); continue; \
	    fi; \
	    $$dir/$$test > $$dir/$$test.out 2>&1; \
	    last=$$(tail -n 1 $$dir/$$test.out); \
	    if echo "$$last" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'; then \
	      echo "$$test caught it ($$last):"; grep '^FAIL' $$dir/$$test.out | head -n 4 | sed 's/^/  /'; \
	      caught=$$((caught + 1)); \
	    else \
	      echo "$$test MISSED it: $$last"; missed=$$((missed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ]
