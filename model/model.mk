MODEL_BUILD := build/model

.PHONY: cases model-test

cases:
	python3 model/generate.py

# Each check runs once more on a bad input, and that run must fail.
model-test:
	mkdir -p $(MODEL_BUILD)
	python3 model/fp32.py
	! python3 model/fp32.py --bad > $(MODEL_BUILD)/fp32_bad.log
	python3 model/packer.py
	! python3 model/packer.py --bad > $(MODEL_BUILD)/packer_bad.log
	python3 model/queue_bound.py
	! python3 model/queue_bound.py --bad > $(MODEL_BUILD)/queue_bound_bad.log
	python3 model/generate.py --check
	python3 model/trsv_model.py tests/cases/*/
	rm -rf $(MODEL_BUILD)/corrupt
	cp -r tests/cases/good_small $(MODEL_BUILD)/corrupt
	sed -i '2y/0123456789abcdef/123456789abcdef0/' $(MODEL_BUILD)/corrupt/solution.hex
	! python3 model/trsv_model.py $(MODEL_BUILD)/corrupt > $(MODEL_BUILD)/corrupt.log
	@echo "model-test: all checks passed, and each failed on its bad input"
