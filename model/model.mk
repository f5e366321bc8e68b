# Murphi models

MODEL_CHECK := model/run_model.sh
PROTOCOL_FAULTS := 1 2 3 4 5 6 7 8 9
PIPELINE_FAULTS := 1 2 3 4 5 6

.PHONY: model model-faults

model:
	$(MODEL_CHECK) model/protocol.m 0 pass
	$(MODEL_CHECK) model/protocol.m 0 pass LINES=2 REQUESTS=4
	$(MODEL_CHECK) model/pipeline.m 0 pass

# Run every broken variant and fail unless each gives a counterexample
model-faults:
	@failed=0; \
	for fault in $(PROTOCOL_FAULTS); do \
	  $(MODEL_CHECK) model/protocol.m $$fault fail || failed=1; \
	done; \
	for fault in $(PIPELINE_FAULTS); do \
	  $(MODEL_CHECK) model/pipeline.m $$fault fail || failed=1; \
	done; \
	exit $$failed
