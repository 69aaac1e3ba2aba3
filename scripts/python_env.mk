# the Python environment of the scripts that import SciPy or Matplotlib
# A virtual environment in the build folder, made from python3 with the
# packages of scripts/requirements.txt. It is made again only when the list's
# content changes or an import fails, and a failed install stops make at
# once, before any layout run.
.PHONY: python-env

PYTHON_ENV := $(NX_ROOT)/build/python
PYTHON_REQUIREMENTS := $(NX_ROOT)/scripts/requirements.txt
PYTHON_ENV_STAMP := $(PYTHON_ENV)/requirements.txt
NX_PYTHON := $(PYTHON_ENV)/bin/python3
PYTHON_ENV_IMPORTS := numpy, pandas, scipy, matplotlib

python-env: $(PYTHON_ENV_STAMP)

$(PYTHON_ENV_STAMP): $(PYTHON_REQUIREMENTS)
	@if cmp -s $< $@ && $(NX_PYTHON) -c 'import $(PYTHON_ENV_IMPORTS)' 2> /dev/null; then touch $@; else \
		echo "making the Python environment $(PYTHON_ENV) from $<"; \
		rm -rf $(PYTHON_ENV) && python3 -m venv --system-site-packages $(PYTHON_ENV) \
		&& $(NX_PYTHON) -m pip install --quiet --no-cache-dir --disable-pip-version-check -r $< \
		&& $(NX_PYTHON) -c 'import $(PYTHON_ENV_IMPORTS)' \
		&& cp $< $@ \
		|| { echo "FAIL python-env: the packages of $< could not be installed or imported"; rm -rf $(PYTHON_ENV); exit 1; }; \
	fi
