# Liberty copies for the timer sessions

$(TIMER_LIB_DIR)/asap7sc7p5t_SEQ_%: flow/liberty_gates.py $(LIB_DIR)/asap7sc7p5t_SEQ_%
	@mkdir -p $(@D)
	$(PYTHON) flow/liberty_gates.py $(LIB_DIR)/$(@F) $@ > $@.log || { cat $@.log; exit 1; }
	@tail -1 $@.log
