# Placement checks and their bad cases, on laypnr

CHECK_ASYNC_PORTS = rst_n
PLACE_CHECKS = CHECK_LIBS="$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)" CHECK_ASYNC_PORTS="$(CHECK_ASYNC_PORTS)" \
               $(LAYPNR) -exit -no_init $(abspath flow/place_checks.tcl)

# Check the placed design in each mode, then each bad case, which must fail.
define run_place_checks
	@for mode in func shift; do \
	  echo "place checks: $$mode"; \
	  CHECK_DB=$(abspath $(BUILD)/place.odb) CHECK_SDC=$(abspath constraints/$$mode.sdc) CHECK_DAMAGE= \
	    $(PLACE_CHECKS) > $(BUILD)/place_checks.$$mode.log 2>&1 \
	    || { grep "place checks" $(BUILD)/place_checks.$$mode.log; exit 1; }; \
	  grep "place checks" $(BUILD)/place_checks.$$mode.log; \
	done
	@for case in tests/cases/place_checks_*.sdc tests/cases/place_checks_*.tcl; do \
	  case $$case in *.sdc) sdc=$(abspath $$case); damage= ;; *) sdc=$(abspath constraints/func.sdc); damage=$(abspath $$case) ;; esac; \
	  if CHECK_DB=$(abspath $(BUILD)/place.odb) CHECK_SDC=$$sdc CHECK_DAMAGE=$$damage \
	       $(PLACE_CHECKS) > $(BUILD)/place_checks.bad.log 2>&1; then \
	    echo "FAIL: $$case passed the placement checks"; exit 1; \
	  elif grep -q "place checks: FAIL" $(BUILD)/place_checks.bad.log; then \
	    echo "ok: $$case fails: $$(grep -m1 'place checks: FAIL' $(BUILD)/place_checks.bad.log)"; \
	  else \
	    echo "FAIL: $$case did not fail in a check"; tail -5 $(BUILD)/place_checks.bad.log; exit 1; \
	  fi; \
	done
	@touch $@
endef
