"""Unit tests of the reference model."""

import pathlib
import sys

# The model's modules import one another by plain name, so its folder goes on the path whichever
# top-level folder the runner was given (model or the repository root).
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
