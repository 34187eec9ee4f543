# The committed seed of each image: the place-and-route seed whose bitstream is packed and
# released. A change of the RTL places the device anew, so choose again from the four seeds
# of that image's run. In runs/pnr-17.md every golden seed meets every check and seed 1 has
# the most clk_core margin; no field seed meets clk_core, and seed 2 comes closest.
source flow/image.sh
case "$IMAGE" in
    golden) COMMITTED_SEED=1 ;;
    field)  COMMITTED_SEED=2 ;;
esac
