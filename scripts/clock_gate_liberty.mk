# Sequential libraries for timing sessions outside the flow

# Drop the when condition of the clock gate's GCLK arc
# With it, OpenSTA passes no clock edge through a gate whose ENA or SE is held
# at 1, so shift mode leaves every gated register untimed. The sign-off reads
# the kit's libraries with the same edit.
GATE_LIBERTY := build/liberty
GATE_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_SEQ_LIBS := $(patsubst $(GATE_KIT_LIBS)/%,$(GATE_LIBERTY)/%,$(wildcard $(GATE_KIT_LIBS)/asap7sc7p5t_SEQ_*VT_*.lib))

$(GATE_LIBERTY)/%.lib: $(GATE_KIT_LIBS)/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;s/when : "(ENA) + (!ENA \* SE)";//}' $< > $@.part
	@removed=$$(diff $< $@.part | grep -c '^>'); \
	if [ $$removed -eq 0 ]; then echo "liberty: no clock gate condition in $<"; rm -f $@.part; exit 1; fi; \
	mv $@.part $@; echo "liberty: $(notdir $@), $$removed clock gate conditions removed"
