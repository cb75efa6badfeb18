import sys
from pathlib import Path

# the tests import the model by module name whatever import mode pytest runs in
sys.path.insert(0, str(Path(__file__).resolve().parent))
