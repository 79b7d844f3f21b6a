# ----------------------------------------------------------------------
# views.mk: laypnr sessions that write the hand-off views
# ----------------------------------------------------------------------

# One session for each model, one thread each, so that make -j4 keeps to
# four threads. Each log stays beside its raw view.
VIEWS_LAYPNR = $(LAYPNR) -threads 1 -exit

$(VIEWS_WORK)/raw/normanby_arb.lef: $(VIEWS_DB) flow/scripts/views_lef.tcl
	@mkdir -p $(@D)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@ \
	  $(VIEWS_LAYPNR) flow/scripts/views_lef.tcl > $(@:.lef=.lef.log) 2>&1 \
	  || { tail -n 20 $(@:.lef=.lef.log); exit 1; }

# Timing models, one mode and corner a session, without port drivers
$(VIEWS_WORK)/raw/normanby_arb_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) flow/scripts/views_model.tcl $(VIEWS_SDCS)
	@mkdir -p $(@D)
	VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_ROOT=$(CURDIR) VIEWS_MODEL=$@ \
	  VIEWS_LIBS="$(VIEWS_LIBS_$(word 2,$(subst _, ,$*)))" \
	  $(VIEWS_LAYPNR) flow/scripts/views_model.tcl > $(@:.lib=.lib.log) 2>&1 \
	  || { tail -n 20 $(@:.lib=.lib.log); exit 1; }

# Constraints of each mode, with both corners loaded
$(VIEWS_WORK)/raw/normanby_arb_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) flow/scripts/views_sdc.tcl $(VIEWS_SDCS)
	@mkdir -p $(@D)
	VIEWS_MODE=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_ROOT=$(CURDIR) VIEWS_SDC=$@ \
	  VIEWS_SLOW_LIBS="$(VIEWS_LIBS_ss)" VIEWS_FAST_LIBS="$(VIEWS_LIBS_ff)" \
	  $(VIEWS_LAYPNR) flow/scripts/views_sdc.tcl > $(@:.sdc=.sdc.log) 2>&1 \
	  || { tail -n 20 $(@:.sdc=.sdc.log); exit 1; }
