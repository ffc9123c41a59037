"""Acquisition rules measured by model/acquisition.py, as variants of the reference model."""

from cpm_model import CpmSync

RULES = {
    "spec": CpmSync,
}
