# Hand-written test constraints for scripts/model_vs_signoff.py (README.rst beside it)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
