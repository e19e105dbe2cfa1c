# Murphi models, run by hand and never by CI

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300

# name, source, expected result, constants changed from the source
MODEL_RUNS := \
  messages,mdp_messages,pass \
  messages_region_of_depth_minus_1,mdp_messages,pass,PROGRAM=2 \
  messages_two_stores_one_region,mdp_messages,pass,PROGRAM=3 \
  messages_region_of_depth,mdp_messages,every-region-can-commit,PROGRAM=1,SPONTANEOUS_FLUSH=false \
  messages_commit_before_s7,mdp_messages,violating-load-commits,COMMIT_AFTER_S7=false \
  messages_flush_kills_same_edge,mdp_messages,skips-an-older-overlapping-load,FLUSH_SPARES_SAME_EDGE=false \
  messages_no_match_clear,mdp_messages,removed-by-an-earlier-flush,MATCH_CLEAR_AT_FLUSH=false \
  messages_suppress_all,mdp_messages,violating-load-commits,SUPPRESS_BY_POSITION=false \
  messages_suppress_until_any_flush,mdp_messages,behind-an-outstanding-rollback,SUPPRESS_UNTIL_Q_FLUSHED=false \
  messages_suppress_set_at_v4,mdp_messages,behind-an-outstanding-rollback,SUPPRESS_SET_AT_V3=false \
  messages_first_in_queue,mdp_messages,skips-an-older-overlapping-load,PROGRAM=2,SELECT_OLDEST_BY_TAG=false \
  pipeline,mdp_pipeline,pass \
  pipeline_region_of_two_loads,mdp_pipeline,pass,PROGRAM=2 \
  pipeline_commit_before_s7,mdp_pipeline,violating-load-commits,COMMIT_AFTER_S7=false \
  pipeline_no_same_edge_compare,mdp_pipeline,skips-an-older-overlapping-load,COMPARE_SAME_EDGE_LOAD=false \
  pipeline_no_stage_kill,mdp_pipeline,still-holds-its-pipeline-slot,FLUSH_KILLS_P_STAGES=false \
  pipeline_no_match_clear,mdp_pipeline,removed-by-an-earlier-flush,MATCH_CLEAR_AT_FLUSH=false \
  pipeline_suppress_set_at_v4,mdp_pipeline,behind-an-outstanding-rollback,SUPPRESS_SET_AT_V3=false \
  pipeline_first_in_queue,mdp_pipeline,skips-an-older-overlapping-load,PROGRAM=2,SELECT_OLDEST_BY_TAG=false \
  pipeline_no_table_wait,mdp_pipeline,a-required-wait-is-missing,WAIT_ON_TABLE=false \
  pipeline_no_same_bundle_bypass,mdp_pipeline,a-required-wait-is-missing,BYPASS_SAME_BUNDLE=false \
  pipeline_wait_on_displaced_store,mdp_pipeline,a-required-wait-is-missing,LOST_ENTRY_LIMIT=false

.PHONY: model

# A run passes when its result is the expected one: "pass" for the models as
# specified, and the named error for a model with one rule dropped, so every
# check is seen to fail. A time-out or a crash fails the run. Runs that expect
# an error use one thread, so their traces are the shortest and repeatable.
# pipeline_wait_on_displaced_store keeps the one counterexample of the wait
# check that the specification's stated limits do not cover.
model:
	@command -v rumur >/dev/null || { echo "make model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  IFS=, read -r name source expect settings <<< "$$run"; \
	  model=$(MODEL_DIR)/$$name.m; \
	  cp model/$$source.m $$model; \
	  for setting in $${settings//,/ }; do \
	    key=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^  $$key: .*;/  $$key: $$value;/" $$model; \
	    grep -q "^  $$key: $$value;" $$model || { echo "$$name: no constant $$key"; exit 1; }; \
	  done; \
	  threads=$(MODEL_THREADS); [ $$expect = pass ] || threads=1; \
	  rumur --threads $$threads --deadlock-detection off --output $(MODEL_DIR)/$$name.c $$model >/dev/null || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(awk '/^[[:space:]]*[0-9]+ states,/ { count = $$1 } END { print count }' $(MODEL_DIR)/$$name.log); \
	  if [ $$status = 124 ]; then result="time-out"; \
	  elif [ $$status = 0 ] && grep -q "No error found" $(MODEL_DIR)/$$name.log; then result=pass; \
	  elif [ $$status = 1 ] && grep -q "$${expect//-/ }" $(MODEL_DIR)/$$name.log; then result=$$expect; \
	  else result="exit $$status, see $$name.log"; fi; \
	  if [ "$$result" = "$$expect" ]; then verdict=ok; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s %-36s %-34s %12s %5ss\n' $$verdict $$name "$$result" "$$states" $$seconds; \
	done; \
	exit $$failed
