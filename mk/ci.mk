ci:
	bash scripts/ci.sh
