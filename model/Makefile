PYTHON ?= python3

export OMP_NUM_THREADS = 2
export OPENBLAS_NUM_THREADS = 2

.PHONY: all cases check-cases test probing

all: check-cases test probing

cases:
	$(PYTHON) gen_cases.py

check-cases:
	$(PYTHON) gen_cases.py --check

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider test_model.py test_probing.py

probing:
	$(PYTHON) probing.py
