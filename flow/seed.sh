# The committed seed of each image: the place-and-route seed whose bitstream is packed and
# released. A change of the RTL places the device anew, so choose again from the four seeds
# of that image's run.
source flow/image.sh
case "$IMAGE" in
    golden) COMMITTED_SEED=4 ;;
    field)  COMMITTED_SEED=4 ;;
esac
