"""Bit-exact reference model of rxeq."""
